/* Test case of scripts/check_views.py: a two-output block, fast view with the slow clock-to-output on q */
library (tiny_fast) {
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
          values ("300");
        }
        cell_fall (scalar) {
          values ("302");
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
            values ("200, 210");
          }
        }
      }
    }
  }
}
