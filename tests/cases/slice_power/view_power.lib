library (ack_slice_tt) {
  leakage_power_unit : 1pW;
  cell ("ack_slice") {
    area : 6527.912;
    cell_leakage_power : 2075931.7;
    pin("clk") {
      direction : input;
      clock : true;
    }
  }
}
