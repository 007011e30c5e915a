library (blk_mem_slow) {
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
  cell (blk_mem) {
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    pin (ck_net) {
      direction : input;
      clock : true;
      capacitance : 3.0;
      timing () {
        timing_type : min_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (insertion_by_slew) {
          index_1 ("10, 20, 40, 60, 80");
          values ("132.50, 135.00, 140.00, 145.00, 150.00");
        }
        cell_fall (insertion_by_slew) {
          index_1 ("10, 20, 40, 60, 80");
          values ("135.50, 138.00, 143.00, 148.00, 153.00");
        }
      }
      timing () {
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (insertion_by_slew) {
          index_1 ("10, 20, 40, 60, 80");
          values ("132.50, 135.00, 140.00, 145.00, 150.00");
        }
        cell_fall (insertion_by_slew) {
          index_1 ("10, 20, 40, 60, 80");
          values ("135.50, 138.00, 143.00, 148.00, 153.00");
        }
      }
    }
    pin (ck_loc) {
      direction : input;
      clock : true;
      capacitance : 2.5;
      timing () {
        timing_type : min_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (insertion_by_slew) {
          index_1 ("10, 20, 40, 60, 80");
          values ("122.50, 125.00, 130.00, 135.00, 140.00");
        }
        cell_fall (insertion_by_slew) {
          index_1 ("10, 20, 40, 60, 80");
          values ("125.50, 128.00, 133.00, 138.00, 143.00");
        }
      }
      timing () {
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (insertion_by_slew) {
          index_1 ("10, 20, 40, 60, 80");
          values ("122.50, 125.00, 130.00, 135.00, 140.00");
        }
        cell_fall (insertion_by_slew) {
          index_1 ("10, 20, 40, 60, 80");
          values ("125.50, 128.00, 133.00, 138.00, 143.00");
        }
      }
    }
  }
}
