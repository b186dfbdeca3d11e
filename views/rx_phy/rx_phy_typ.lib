/* ----------------------------------------------------------------------------
 * rx_phy_typ.lib : receive PHY timing view, typical corner
 * ---------------------------------------------------------------------------- */
library (rx_phy_typ_1p20V_25C) {
  technology (cmos) ;
  delay_model : table_lookup ;
  bus_naming_style : "%s[%d]" ;

  /* Units */
  time_unit               : "1ns" ;
  voltage_unit            : "1V" ;
  current_unit            : "1uA" ;
  leakage_power_unit      : "1nW" ;
  pulling_resistance_unit : "1kohm" ;
  capacitive_load_unit (1, pf) ;

  /* Thresholds */
  input_threshold_pct_rise      : 50 ;
  input_threshold_pct_fall      : 50 ;
  output_threshold_pct_rise     : 50 ;
  output_threshold_pct_fall     : 50 ;
  slew_lower_threshold_pct_rise : 20 ;
  slew_lower_threshold_pct_fall : 20 ;
  slew_upper_threshold_pct_rise : 80 ;
  slew_upper_threshold_pct_fall : 80 ;
  slew_derate_from_library      : 1 ;

  /* Operating conditions */
  nom_process     : 1 ;
  nom_temperature : 25 ;
  nom_voltage     : 1.20 ;
  voltage_map (VDDA, 1.20) ;
  voltage_map (VSSA, 0.00) ;
  operating_conditions (typ_1p20V_25C) {
    process     : 1 ;
    temperature : 25 ;
    voltage     : 1.20 ;
  }
  default_operating_conditions : typ_1p20V_25C ;

  /* Tables and types */
  lu_table_template (load_table) {
    variable_1 : total_output_net_capacitance ;
    index_1 ("0.0010, 0.0100, 0.0500, 0.1000, 0.2000") ;
  }
  type (bus_2) {
    base_type : array ;
    data_type : bit ;
    bit_width : 2 ;
    bit_from  : 1 ;
    bit_to    : 0 ;
    downto    : true ;
  }
  type (bus_32) {
    base_type : array ;
    data_type : bit ;
    bit_width : 32 ;
    bit_from  : 31 ;
    bit_to    : 0 ;
    downto    : true ;
  }

  cell (rx_phy) {
    area             : 144000 ;
    is_macro_cell    : true ;
    dont_touch       : true ;
    dont_use         : true ;
    interface_timing : true ;

    /* Latest and earliest edge of the output window, kept apart as two arcs */
    mode_definition (output_window) {
      mode_value (valid) {
      }
      mode_value (held) {
      }
    }

    /* Modelled, not characterized: a constant 25 mA from VDDA at 1.20 V */
    cell_leakage_power : 30000000 ;
    leakage_power () {
      related_pg_pin : VDDA ;
      value          : 30000000 ;
    }

    /* Supplies */
    pg_pin (VDDA) {
      pg_type      : primary_power ;
      voltage_name : VDDA ;
    }
    pg_pin (VSSA) {
      pg_type      : primary_ground ;
      voltage_name : VSSA ;
    }

    /* Serial inputs, analog */
    bus (lane_p) {
      bus_type : bus_2 ;
      direction : input ;
      capacitance : 0.0580 ;
      related_power_pin : VDDA ;
      related_ground_pin : VSSA ;
    }
    bus (lane_n) {
      bus_type : bus_2 ;
      direction : input ;
      capacitance : 0.0580 ;
      related_power_pin : VDDA ;
      related_ground_pin : VSSA ;
    }

    /* Word clock, the source of phy_clk */
    pin (word_clk) {
      direction : output ;
      clock : true ;
      max_capacitance : 0.200 ;
      related_power_pin : VDDA ;
      related_ground_pin : VSSA ;
    }

    /* Received words: valid 3.4 ns after word_clk, held 0.6 ns */
    bus (rx_data) {
      bus_type : bus_32 ;
      direction : output ;
      max_capacitance : 0.200 ;
      related_power_pin : VDDA ;
      related_ground_pin : VSSA ;
      timing () {
        related_pin : "word_clk" ;
        timing_type : rising_edge ;
        timing_sense : non_unate ;
        mode (output_window, "valid") ;
        cell_rise (load_table) {
          values ("3.4000, 3.4000, 3.4000, 3.4000, 3.4000") ;
        }
        cell_fall (load_table) {
          values ("3.4000, 3.4000, 3.4000, 3.4000, 3.4000") ;
        }
        rise_transition (load_table) {
          values ("0.0469, 0.0640, 0.1400, 0.2350, 0.4250") ;
        }
        fall_transition (load_table) {
          values ("0.0469, 0.0640, 0.1400, 0.2350, 0.4250") ;
        }
      }
      timing () {
        related_pin : "word_clk" ;
        timing_type : rising_edge ;
        timing_sense : non_unate ;
        mode (output_window, "held") ;
        cell_rise (load_table) {
          values ("0.6000, 0.6000, 0.6000, 0.6000, 0.6000") ;
        }
        cell_fall (load_table) {
          values ("0.6000, 0.6000, 0.6000, 0.6000, 0.6000") ;
        }
        rise_transition (load_table) {
          values ("0.0469, 0.0640, 0.1400, 0.2350, 0.4250") ;
        }
        fall_transition (load_table) {
          values ("0.0469, 0.0640, 0.1400, 0.2350, 0.4250") ;
        }
      }
    }
    pin (rx_valid) {
      direction : output ;
      max_capacitance : 0.200 ;
      related_power_pin : VDDA ;
      related_ground_pin : VSSA ;
      timing () {
        related_pin : "word_clk" ;
        timing_type : rising_edge ;
        timing_sense : non_unate ;
        mode (output_window, "valid") ;
        cell_rise (load_table) {
          values ("3.4000, 3.4000, 3.4000, 3.4000, 3.4000") ;
        }
        cell_fall (load_table) {
          values ("3.4000, 3.4000, 3.4000, 3.4000, 3.4000") ;
        }
        rise_transition (load_table) {
          values ("0.0469, 0.0640, 0.1400, 0.2350, 0.4250") ;
        }
        fall_transition (load_table) {
          values ("0.0469, 0.0640, 0.1400, 0.2350, 0.4250") ;
        }
      }
      timing () {
        related_pin : "word_clk" ;
        timing_type : rising_edge ;
        timing_sense : non_unate ;
        mode (output_window, "held") ;
        cell_rise (load_table) {
          values ("0.6000, 0.6000, 0.6000, 0.6000, 0.6000") ;
        }
        cell_fall (load_table) {
          values ("0.6000, 0.6000, 0.6000, 0.6000, 0.6000") ;
        }
        rise_transition (load_table) {
          values ("0.0469, 0.0640, 0.1400, 0.2350, 0.4250") ;
        }
        fall_transition (load_table) {
          values ("0.0469, 0.0640, 0.1400, 0.2350, 0.4250") ;
        }
      }
    }
    pin (rx_error) {
      direction : output ;
      max_capacitance : 0.200 ;
      related_power_pin : VDDA ;
      related_ground_pin : VSSA ;
      timing () {
        related_pin : "word_clk" ;
        timing_type : rising_edge ;
        timing_sense : non_unate ;
        mode (output_window, "valid") ;
        cell_rise (load_table) {
          values ("3.4000, 3.4000, 3.4000, 3.4000, 3.4000") ;
        }
        cell_fall (load_table) {
          values ("3.4000, 3.4000, 3.4000, 3.4000, 3.4000") ;
        }
        rise_transition (load_table) {
          values ("0.0469, 0.0640, 0.1400, 0.2350, 0.4250") ;
        }
        fall_transition (load_table) {
          values ("0.0469, 0.0640, 0.1400, 0.2350, 0.4250") ;
        }
      }
      timing () {
        related_pin : "word_clk" ;
        timing_type : rising_edge ;
        timing_sense : non_unate ;
        mode (output_window, "held") ;
        cell_rise (load_table) {
          values ("0.6000, 0.6000, 0.6000, 0.6000, 0.6000") ;
        }
        cell_fall (load_table) {
          values ("0.6000, 0.6000, 0.6000, 0.6000, 0.6000") ;
        }
        rise_transition (load_table) {
          values ("0.0469, 0.0640, 0.1400, 0.2350, 0.4250") ;
        }
        fall_transition (load_table) {
          values ("0.0469, 0.0640, 0.1400, 0.2350, 0.4250") ;
        }
      }
    }

    /* Control inputs */
    pin (rst_n) {
      direction : input ;
      capacitance : 0.0048 ;
      related_power_pin : VDDA ;
      related_ground_pin : VSSA ;
    }
    pin (rx_enable) {
      direction : input ;
      capacitance : 0.0048 ;
      related_power_pin : VDDA ;
      related_ground_pin : VSSA ;
      timing () {
        related_pin : "word_clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) {
          values ("1.5000") ;
        }
        fall_constraint (scalar) {
          values ("1.5000") ;
        }
      }
      timing () {
        related_pin : "word_clk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) {
          values ("0.3000") ;
        }
        fall_constraint (scalar) {
          values ("0.3000") ;
        }
      }
    }
  }
}
