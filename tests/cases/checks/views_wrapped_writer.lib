/* Model writer's view of a small block with one forwarded divided clock */
library (rpe_func_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,80");
    index_2("1,16");
  }
  lu_table_template(template_2) {
    variable_1 : total_output_net_capacitance;
    index_1("1,16");
  }
  cell (rpe) {
    pin (clk_lnk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
    }
    pin("dram_clk") {
      direction : output;
      clock : true;
      capacitance : 2.0;
    }
    pin("dram_valid") {
      direction : output;
      capacitance : 0.3;
      timing() {
        related_pin : "clk_lnk";
        timing_type : falling_edge;
        cell_rise(template_1) {
          values("420,430",\
                 "440,450");
        }
        rise_transition(template_2) {
          values("10,40");
        }
        cell_fall(template_1) {
          values("415,425",\
                 "435,445");
        }
        fall_transition(template_2) {
          values("10,40");
        }
      }
    }
  }
}
