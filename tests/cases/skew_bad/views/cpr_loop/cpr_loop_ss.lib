library (cpr_loop_ss) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);

  lu_table_template(clock_tree) {
    variable_1 : input_net_transition;
    index_1("0,10,20,40");
  }

  cell ("cpr_loop") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(clock_tree) {
          values("169.7,172.6,175.2,179.2");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(clock_tree) {
          values("202.3,205.1,207.7,211.6");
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
          values("63.0,65.5,67.7,71.0");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(clock_tree) {
          values("67.9,70.5,72.5,75.8");
        }
      }
    }
  }
}
