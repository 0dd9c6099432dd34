library (ibcref_ff) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_voltage : 0.77;

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000, 5.76000, 23.04000");
  }
  type ("ref_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("ibcref") {
    area : 6.400 
    is_macro_cell : true;
    pin("clk_core") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("166.42603");
        }
      }
    }
    pin("req_valid") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("57.73517");
        }
      }
    }
    pin("req_ready") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000, 5.76000, 23.04000");
          values("356.16003,363.66335,390.51356");
        }
        rise_transition(template_1) {
          index_1("1.44000, 5.76000, 23.04000");
          values("10.87488,24.56759,84.05649");
        }
        cell_fall(template_1) {
          index_1("1.44000, 5.76000, 23.04000");
          values("359.90268,366.46878,387.31605");
        }
      }
    }
    pin("VSS") {
      direction : input;
    }
    pin("VDD") {
      direction : input;
    }
    bus("ref_data") {
      bus_type : ref_data;
      direction : output;
    pin("ref_data[1]") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("662.51196,674.55487,718.66956");
        }
        cell_fall(template_1) {
          values("677.86957,688.03656,722.04425");
        }
      }
    }
    pin("ref_data[0]") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("352.94308,360.45534,387.30432");
        }
        cell_fall(template_1) {
          values("355.91076,362.47441,383.31944");
        }
      }
    }
    }
  }

}
