/* A block's typ view for the view-arc check's bad input (check-view-arcs-bad): the typical view lacks the
   setup and hold arcs of scan_in */
library (block_typ) {
  cell (block) {
    pin (clk) {
      direction : input;
      clock : true;
    }
    pin (scan_in) {
      direction : input;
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
