/* A block's slow view for the view-arc check's bad input (check-view-arcs-bad): the typical view lacks the
   setup and hold arcs of scan_in */
library (block_slow) {
  cell (block) {
    pin (clk) {
      direction : input;
      clock : true;
    }
    pin (scan_in) {
      direction : input;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
      }
    }
    pin (scan_out) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
      }
    }
  }
}
