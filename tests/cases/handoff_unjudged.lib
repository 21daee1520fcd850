library (chan_sched_ss) {
  cell (chan_sched) {
    pin("mc_clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
 values("200.0");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
 values("220.0");
        }
      }
    }
  }
}
