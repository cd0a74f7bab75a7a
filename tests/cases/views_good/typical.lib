/* Test case of scripts/check_views.py: a two-output block, typical view */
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
        related_pin : "clk";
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
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise (scalar) {
            values ("240, 250");
          }
        }
      }
    }
  }
}
