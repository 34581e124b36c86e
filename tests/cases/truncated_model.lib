library (isopod_rss_FF) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell ("isopod_rss") {
    pin("clk") {
      direction : input;
      clock : true;
