library (ibcref_tt) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_voltage : 0.7;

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
          values("207.35047");
        }
      }
    }
    pin("req_valid") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("71.93234");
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
          values("443.74036,453.08877,486.54148");
        }
        rise_transition(template_1) {
          index_1("1.44000, 5.76000, 23.04000");
          values("13.54904,30.60879,104.72612");
        }
        cell_fall(template_1) {
          index_1("1.44000, 5.76000, 23.04000");
          values("448.40334,456.58405,482.55770");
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
          values("503.50909,512.66170,546.18887");
        }
        cell_fall(template_1) {
          values("515.18087,522.90779,548.75363");
        }
      }
    }
    pin("ref_data[0]") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("439.73236,449.09190,482.54308");
        }
        cell_fall(template_1) {
          values("443.42981,451.60746,477.57832");
        }
      }
    }
    }
  }

}
