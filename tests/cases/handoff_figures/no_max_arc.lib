/* The small timing model without its max_clock_tree_path arc */
library (iotlb_top_SS) {
  time_unit : "1ps";
  cell (iotlb_top) {
    pin (clk) {
      direction : input;
      clock : true;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (template_1) {
          values ("300.0,310.0");
        }
        cell_fall (template_1) {
          values ("305.0,315.0");
        }
      }
    }
    pin (tr0_rsp_valid) {
      direction : output;
    }
  }
}
