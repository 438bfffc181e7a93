/* ==========================================================================
   tvsensor_ss.lib
   Sensor timing view, slow corner
   ========================================================================== */

/* The sensor draws no power in this view. Its 0.4 mW is added at sign-off. */

library (tvsensor_ss) {
  technology (cmos);
  delay_model : table_lookup;
  revision : 1.0;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  leakage_power_unit : "1uW";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0.0);
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 0.320;
  default_input_pin_cap : 0.0;
  default_output_pin_cap : 0.0;
  default_inout_pin_cap : 0.0;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.0;

  lu_table_template (tvsensor_constraint) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 ("0.010, 0.320");
    index_2 ("0.010, 0.320");
  }
  lu_table_template (tvsensor_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.010, 0.320");
    index_2 ("0.001, 0.050");
  }
  lu_table_template (tvsensor_slew) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.001, 0.050");
  }

  type (tvsensor_sel) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  type (tvsensor_code) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
    downto : true;
  }

  cell (tvsensor) {
    area : 324.0;
    interface_timing : true;
    cell_leakage_power : 0;

    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 0.0020;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }

    pin (EN) {
      direction : input;
      capacitance : 0.0010;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (tvsensor_constraint) {
          index_1 ("0.010, 0.320");
          index_2 ("0.010, 0.320");
          values ("2.000, 2.000", "2.000, 2.000");
        }
        fall_constraint (tvsensor_constraint) {
          index_1 ("0.010, 0.320");
          index_2 ("0.010, 0.320");
          values ("2.000, 2.000", "2.000, 2.000");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (tvsensor_constraint) {
          index_1 ("0.010, 0.320");
          index_2 ("0.010, 0.320");
          values ("0.000, 0.000", "0.000, 0.000");
        }
        fall_constraint (tvsensor_constraint) {
          index_1 ("0.010, 0.320");
          index_2 ("0.010, 0.320");
          values ("0.000, 0.000", "0.000, 0.000");
        }
      }
    }

    bus (SEL) {
      bus_type : tvsensor_sel;
      direction : input;
      capacitance : 0.0010;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (tvsensor_constraint) {
          index_1 ("0.010, 0.320");
          index_2 ("0.010, 0.320");
          values ("2.000, 2.000", "2.000, 2.000");
        }
        fall_constraint (tvsensor_constraint) {
          index_1 ("0.010, 0.320");
          index_2 ("0.010, 0.320");
          values ("2.000, 2.000", "2.000, 2.000");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (tvsensor_constraint) {
          index_1 ("0.010, 0.320");
          index_2 ("0.010, 0.320");
          values ("0.000, 0.000", "0.000, 0.000");
        }
        fall_constraint (tvsensor_constraint) {
          index_1 ("0.010, 0.320");
          index_2 ("0.010, 0.320");
          values ("0.000, 0.000", "0.000, 0.000");
        }
      }
    }

    bus (CODE) {
      bus_type : tvsensor_code;
      direction : output;
      max_capacitance : 0.050;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (tvsensor_delay) {
          index_1 ("0.010, 0.320");
          index_2 ("0.001, 0.050");
          values ("5.000, 5.000", "5.000, 5.000");
        }
        cell_fall (tvsensor_delay) {
          index_1 ("0.010, 0.320");
          index_2 ("0.001, 0.050");
          values ("5.000, 5.000", "5.000, 5.000");
        }
        rise_transition (tvsensor_slew) {
          index_1 ("0.001, 0.050");
          values ("0.016, 0.140");
        }
        fall_transition (tvsensor_slew) {
          index_1 ("0.001, 0.050");
          values ("0.016, 0.140");
        }
      }
    }

    pin (VALID) {
      direction : output;
      max_capacitance : 0.050;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (tvsensor_delay) {
          index_1 ("0.010, 0.320");
          index_2 ("0.001, 0.050");
          values ("5.000, 5.000", "5.000, 5.000");
        }
        cell_fall (tvsensor_delay) {
          index_1 ("0.010, 0.320");
          index_2 ("0.001, 0.050");
          values ("5.000, 5.000", "5.000, 5.000");
        }
        rise_transition (tvsensor_slew) {
          index_1 ("0.001, 0.050");
          values ("0.016, 0.140");
        }
        fall_transition (tvsensor_slew) {
          index_1 ("0.001, 0.050");
          values ("0.016, 0.140");
        }
      }
    }
  }
}
