/* Test input written for tests/view_limits/run.sh: a view with no input pin. */
library (small_SS) {
  time_unit                      : "1ps";
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  type ("data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("small") {
    pin("result") {
      direction : output;
      capacitance : 0.0;
    }
  }
}
