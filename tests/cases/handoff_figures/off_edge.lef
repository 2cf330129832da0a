# The small abstract with its output pin moved off the edge.
VERSION 5.8 ;
MACRO iotlb_top
  FOREIGN iotlb_top 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 8 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.0 0.084 4.024 ;
    END
  END clk
  PIN tr0_rsp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  5.0 2.0 5.1 2.032 ;
    END
  END tr0_rsp_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  1 7.96 3 8 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  5 7.96 7 8 ;
    END
  END VSS
END iotlb_top
END LIBRARY
