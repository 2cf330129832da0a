/* Liberty with a second cell whose comment still names the withdrawn shape */
library (mixed) {
  cell (fakeram_256x128) {
    area : 1404.48;
  }
  cell (fakeram_256x64) {
    /* half of fakeram_256x128 */
    area : 702.24;
  }
}
