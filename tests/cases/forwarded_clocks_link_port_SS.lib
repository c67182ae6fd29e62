/* Stand-in partition view */
library (forwarded_clocks_link_port_SS) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;

  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  lu_table_template(insertion_by_slew) {
    variable_1 : input_net_transition;
    index_1("0,20,80,200");
  }

  cell ("link_port") {
    area : 116.64;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 6.5;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(insertion_by_slew) {
          values("80,82,88,100");
        }
        cell_fall(insertion_by_slew) {
          values("84,86,92,104");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(insertion_by_slew) {
          values("96,98,104,116");
        }
        cell_fall(insertion_by_slew) {
          values("100,102,108,120");
        }
      }
    }
  }
}
