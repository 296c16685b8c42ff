library (cpr_loop_ff) {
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
          values("103.0,104.8,106.2,108.3");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(clock_tree) {
          values("118.8,120.6,122.0,124.0");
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
          values("42.4,43.8,44.8,46.6");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(clock_tree) {
          values("46.2,47.5,48.5,50.2");
        }
      }
    }
  }
}
