/* view_latency.lib: clk_core pin of a partition view with its late and
   early clock tree path tables over the pin's slew (good case) */
library (view_latency_case) {
  cell (hci_pchan) {
    pin("clk_core") {
      direction : input;
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(clock_tree_slew) {
          index_1("0.00000, 40.00000");
          values("150.00000, 160.00000");
        }
      }
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(clock_tree_slew) {
          index_1("0.00000, 40.00000");
          values("100.00000, 104.00000");
        }
      }
    }
  }
}
