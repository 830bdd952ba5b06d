/* Fast view of the small block whose input has lost its hold check */
library (rpe_func_fast) {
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
        rise_constraint (scalar) { values ("41"); }
        fall_constraint (scalar) { values ("41"); }
      }
    }
    bus (q) {
      bus_type : q;
      direction : output;
      pin ("q[1]") {
        direction : output;
        timing () {
          related_pin : "clk_lnk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise (scalar) { values ("168"); }
          cell_fall (scalar) { values ("165"); }
        }
        timing () {
          related_pin : "clk_lnk";
          timing_type : rising_edge;
          cell_rise (scalar) { values ("181"); }
          cell_fall (scalar) { values ("176"); }
        }
      }
      pin ("q[0]") {
        direction : output;
        timing () {
          related_pin : "clk_lnk";
          timing_type : rising_edge;
          cell_rise (scalar) { values ("181"); }
          cell_fall (scalar) { values ("176"); }
        }
      }
    }
  }
}
