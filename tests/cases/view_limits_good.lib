/* Test input written for tests/view_limits/run.sh: a two-pin timing view in
   the form that write_timing_model gives, without max_transition. */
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
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.5;
    }
    bus("data") {
      bus_type : data;
      direction : input;
      pin("data[1]") {
        direction : input;
        capacitance : 0.7;
      }
      pin("data[0]") {
        direction : input;
        capacitance : 0.7;
      }
    }
    pin("result") {
      direction : output;
      capacitance : 0.0;
    }
  }
}
