/* Timing view of the small test block, written for the view checks' own test */
library (view_small_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1V";
  nom_voltage : 0.63;
  lu_table_template(check_template) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,20");
    index_2("0,40");
  }
  lu_table_template(delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20");
    index_2("1,12");
  }
  lu_table_template(tree_template) {
    variable_1 : input_net_transition;
    index_1("0,20");
  }
  cell (view_small) {
    area : 200;
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.2;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(tree_template) {
          values("50,54");
        }
        cell_fall(tree_template) {
          values("51,55");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(tree_template) {
          values("60,64");
        }
        cell_fall(tree_template) {
          values("61,65");
        }
      }
    }
    bus("d") {
      bus_type : d;
      direction : input;
      pin("d[0]") {
        direction : input;
        capacitance : 0.8;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(check_template) {
            values("20,18",\
                   "22,20");
          }
          fall_constraint(check_template) {
            values("21,19",\
                   "23,21");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(check_template) {
            values("10,14",\
                   "8,12");
          }
          fall_constraint(check_template) {
            values("11,15",\
                   "9,13");
          }
        }
      }
      pin("d[1]") {
        direction : input;
        capacitance : 0.8;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("30");
          }
          fall_constraint(scalar) {
            values("31");
          }
        }
      }
    }
    pin("q") {
      direction : output;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_template) {
          values("90,112",\
                 "94,116");
        }
        cell_fall(delay_template) {
          values("88,110",\
                 "92,114");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_template) {
          values("100,122",\
                 "104,126");
        }
        cell_fall(delay_template) {
          values("98,120",\
                 "102,124");
        }
      }
    }
  }
}
