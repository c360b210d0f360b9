/* view_latency_no_table.lib: clk_core pin with the early table alone
   (bad case: the late latency must not be read as absent or zero) */
library (view_latency_case) {
  cell (hci_pchan) {
    pin("clk_core") {
      direction : input;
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
