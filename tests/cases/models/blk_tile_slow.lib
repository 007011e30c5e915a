library (blk_tile_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  nom_process : 1;
  nom_voltage : 0.63;
  nom_temperature : 100;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  lu_table_template (insertion_by_slew) {
    variable_1 : input_net_transition;
    index_1 ("10, 20, 40, 60, 80");
  }
  cell (blk_tile) {
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    pin (ck) {
      direction : input;
      clock : true;
      capacitance : 4.0;
      timing () {
        timing_type : min_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (insertion_by_slew) {
          index_1 ("10, 20, 40, 60, 80");
          values ("52.50, 55.00, 60.00, 65.00, 70.00");
        }
        cell_fall (insertion_by_slew) {
          index_1 ("10, 20, 40, 60, 80");
          values ("55.50, 58.00, 63.00, 68.00, 73.00");
        }
      }
      timing () {
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (insertion_by_slew) {
          index_1 ("10, 20, 40, 60, 80");
          values ("52.50, 55.00, 60.00, 65.00, 70.00");
        }
        cell_fall (insertion_by_slew) {
          index_1 ("10, 20, 40, 60, 80");
          values ("55.50, 58.00, 63.00, 68.00, 73.00");
        }
      }
    }
  }
}
