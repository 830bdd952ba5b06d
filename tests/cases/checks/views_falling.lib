/* Slow view of the small block */
library (rpe_func_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  type (q) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell (rpe) {
    pin (clk_lnk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
    }
    pin (phy_valid) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clk_lnk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("95"); }
        fall_constraint (scalar) { values ("95"); }
      }
      timing () {
        related_pin : "clk_lnk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("-12"); }
        fall_constraint (scalar) { values ("-12"); }
      }
    }
    bus (q) {
      bus_type : q;
      direction : output;
      pin ("q[1]") {
        direction : output;
        timing () {
          related_pin : "clk_lnk";
          timing_type : falling_edge;
          sdf_cond : "1'b1";
          cell_rise (scalar) { values ("301"); }
          cell_fall (scalar) { values ("297"); }
        }
        timing () {
          related_pin : "clk_lnk";
          timing_type : rising_edge;
          cell_rise (scalar) { values ("322"); }
          cell_fall (scalar) { values ("318"); }
        }
      }
      pin ("q[0]") {
        direction : output;
        timing () {
          related_pin : "clk_lnk";
          timing_type : rising_edge;
          cell_rise (scalar) { values ("322"); }
          cell_fall (scalar) { values ("318"); }
        }
      }
    }
  }
}
