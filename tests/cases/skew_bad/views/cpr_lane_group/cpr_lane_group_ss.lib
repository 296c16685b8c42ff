library (cpr_lane_group_ss) {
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
          values("152.0,154.9,157.7,162.6");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(clock_tree) {
          values("178.8,181.7,184.5,189.3");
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
          values("74.8,77.7,80.6,85.7");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(clock_tree) {
          values("81.0,83.9,86.9,91.9");
        }
      }
    }
  }
}
