library (cpr_lane_group_ff) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);

  lu_table_template(clock_tree) {
    variable_1 : input_net_transition;
    index_1("0,10,20,40");
  }

  cell ("cpr_lane_group") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(clock_tree) {
          values("91.7,94.0,95.8,98.3");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(clock_tree) {
          values("108.3,110.5,112.3,114.7");
        }
      }
    }
    pin("ring_clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(clock_tree) {
          values("46.9,49.3,51.2,53.9");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(clock_tree) {
          values("51.0,53.4,55.4,58.0");
        }
      }
    }
  }
}
