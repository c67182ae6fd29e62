/* Core PLL timing model, FF corner */
/* Every figure below is an estimate from the datasheet, which gives one value for all corners. */
library (core_pll_ff) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDDA, 0.77);
  voltage_map (VSSA, 0);
  default_max_transition : 320;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;

  type (setting_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
    downto : true;
  }

  cell (core_pll) {
    area : 1920;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;

    pg_pin (VDDA) {
      voltage_name : VDDA;
      pg_type : primary_power;
    }
    pg_pin (VSSA) {
      voltage_name : VSSA;
      pg_type : primary_ground;
    }

    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }

    bus (setting) {
      bus_type : setting_bus;
      direction : input;
      capacitance : 0.5;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("150");
        }
        fall_constraint (scalar) {
          values ("150");
        }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("60");
        }
        fall_constraint (scalar) {
          values ("60");
        }
      }
    }

    pin (lock) {
      direction : output;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("400");
        }
        cell_fall (scalar) {
          values ("400");
        }
        rise_transition (scalar) {
          values ("20");
        }
        fall_transition (scalar) {
          values ("20");
        }
      }
    }

    pin (clk_out) {
      direction : output;
      max_capacitance : 15;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }
  }
}
