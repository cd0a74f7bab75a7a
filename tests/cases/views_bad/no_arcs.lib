/* Test case of scripts/check_views.py: a two-output block, view without clock arcs */
library (tiny_typical) {
  time_unit : "1ps";
  cell ("tiny") {
    pin ("clk") {
      direction : input;
      clock : true;
    }
    pin ("q") {
      direction : output;
      timing () {
        related_pin : "other";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("230");
        }
        cell_fall (scalar) {
          values ("232");
        }
      }
    }
    bus ("s") {
      pin ("s[0]") {
        direction : output;
        timing () {
          related_pin : "other";
          timing_type : rising_edge;
          cell_rise (scalar) {
            values ("240, 250");
          }
        }
      }
    }
  }
}
