library (uoc_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_voltage : 0.63;
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000, 5.76000");
  }
  cell ("uoc") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.0;
    }
    pin("fetch_ready") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000, 5.76000");
          values("298.0, 307.0");
        }
        cell_fall(template_1) {
          index_1("1.44000, 5.76000");
          values("298.0, 305.0");
        }
      }
    }
    bus("uop_valid") {
      direction : output;
      pin("uop_valid[0]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(template_1) {
            index_1("1.44000, 5.76000");
            values("420.8, 432.8");
          }
          cell_fall(template_1) {
            index_1("1.44000, 5.76000");
            values("420.8, 430.8");
          }
        }
      }
    }
  }
}
