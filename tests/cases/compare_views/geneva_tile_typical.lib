library (geneva_tile_typical) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1V";
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 1.2;
  lu_table_template(slew) {
    variable_1 : input_net_transition;
    index_1("0,0.5");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.5");
    index_2("0,0.3");
  }
  lu_table_template(load) {
    variable_1 : total_output_net_capacitance;
    index_1("0,0.3");
  }
  cell ("geneva_tile") {
    area : 127.008;
    is_macro_cell : true;
    timing_model_type : extracted;
    pin("advance") {
      direction : input;
      capacitance : 0.0014;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.038");
        }
        fall_constraint(scalar) {
          values("0.038");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.041");
        }
        fall_constraint(scalar) {
          values("0.041");
        }
      }
    }
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 0.0136;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(slew) {
          values("0.065,0.165");
        }
        cell_fall(slew) {
          values("0.065,0.165");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(slew) {
          values("0.065,0.165");
        }
        cell_fall(slew) {
          values("0.065,0.165");
        }
      }
    }
    pin("out_i") {
      direction : output;
      capacitance : 0.0;
      max_capacitance : 0.3;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
          values("0.275,0.335", "0.295,0.355");
        }
        rise_transition(load) {
          values("0.020,0.300");
        }
        cell_fall(delay) {
          values("0.275,0.335", "0.295,0.355");
        }
        fall_transition(load) {
          values("0.020,0.300");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("0.275,0.335", "0.295,0.355");
        }
        rise_transition(load) {
          values("0.020,0.300");
        }
        cell_fall(delay) {
          values("0.275,0.335", "0.295,0.355");
        }
        fall_transition(load) {
          values("0.020,0.300");
        }
      }
    }
  }
}
