/* ============================================================================ */
/* serdes_phy_slow.lib  PHY timing view, slow_1p08V_125C corner */
/* ============================================================================ */

library (serdes_phy_slow_1p08V_125C) {
  technology (cmos) ;
  delay_model : table_lookup ;
  revision : 1.0 ;

  /* units */
  time_unit               : "1ns" ;
  voltage_unit            : "1V" ;
  current_unit            : "1uA" ;
  leakage_power_unit      : "1nW" ;
  pulling_resistance_unit : "1kohm" ;
  capacitive_load_unit (1, pf) ;

  /* operating point */
  nom_process     : 1.0 ;
  nom_temperature : 125.0 ;
  nom_voltage     : 1.08 ;
  operating_conditions (slow_1p08V_125C) {
    process     : 1.0 ;
    temperature : 125.0 ;
    voltage     : 1.08 ;
    tree_type   : "balanced_tree" ;
  }
  default_operating_conditions : slow_1p08V_125C ;
  voltage_map (VDD,  1.08) ;
  voltage_map (AVDD, 1.08) ;
  voltage_map (VSS,  0.00) ;
  voltage_map (AVSS, 0.00) ;

  /* thresholds */
  input_threshold_pct_rise      : 50 ;
  output_threshold_pct_rise     : 50 ;
  slew_lower_threshold_pct_rise : 30 ;
  slew_upper_threshold_pct_rise : 70 ;
  input_threshold_pct_fall      : 50 ;
  output_threshold_pct_fall     : 50 ;
  slew_lower_threshold_pct_fall : 30 ;
  slew_upper_threshold_pct_fall : 70 ;
  slew_derate_from_library : 0.5 ;

  /* defaults */
  default_max_transition    : 0.6 ;
  default_fanout_load       : 1.0 ;
  default_inout_pin_cap     : 0.0 ;
  default_input_pin_cap     : 0.004 ;
  default_output_pin_cap    : 0.0 ;
  default_cell_leakage_power : 0.0 ;
  default_leakage_power_density : 0.0 ;

  lu_table_template (phy_load) {
    variable_1 : total_output_net_capacitance ;
    index_1 ("0.0010, 0.0100, 0.0200, 0.0500, 0.1000, 0.2000") ;
  }

  /* buses */
  type (bus_128) {
    base_type : array ;
    data_type : bit ;
    bit_width : 128 ;
    bit_from  : 127 ;
    bit_to    : 0 ;
    downto    : true ;
  }
  type (bus_16) {
    base_type : array ;
    data_type : bit ;
    bit_width : 16 ;
    bit_from  : 15 ;
    bit_to    : 0 ;
    downto    : true ;
  }
  type (bus_8) {
    base_type : array ;
    data_type : bit ;
    bit_width : 8 ;
    bit_from  : 7 ;
    bit_to    : 0 ;
    downto    : true ;
  }
  type (bus_4) {
    base_type : array ;
    data_type : bit ;
    bit_width : 4 ;
    bit_from  : 3 ;
    bit_to    : 0 ;
    downto    : true ;
  }

  cell (serdes_phy) {
    area           : 450000.0 ;
    dont_touch     : true ;
    interface_timing : true ;

    /* The digital supply draws a steady 40 mA whenever the PHY is powered, so the
       whole draw is given as leakage rather than tied to any pin's activity. */
    cell_leakage_power : 43200000.0 ;
    leakage_power () {
      related_pg_pin : VDD ;
      value : 43200000.0 ;
    }

    pg_pin (VDD)  { pg_type : primary_power ;  voltage_name : VDD ; }
    pg_pin (VSS)  { pg_type : primary_ground ; voltage_name : VSS ; }
    pg_pin (AVDD) { pg_type : primary_power ;  voltage_name : AVDD ; }
    pg_pin (AVSS) { pg_type : primary_ground ; voltage_name : AVSS ; }

    /* The two bounds of the receive window are arcs of their own, told apart by
       mode, because a Liberty arc carries one delay for both early and late
       analysis. The timer keeps both and takes the earliest for hold and the
       latest for setup. */
    mode_definition (receive_window) {
      mode_value (earliest) { }
      mode_value (latest) { }
    }

    pin (word_clk) {
      direction        : output ;
      max_capacitance  : 0.1 ;
      related_power_pin  : VDD ;
      related_ground_pin : VSS ;
    }

    bus (rx_data) {
      bus_type         : bus_128 ;
      direction        : output ;
      max_capacitance  : 0.20 ;
      related_power_pin  : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin  : "word_clk" ;
        timing_type  : rising_edge ;
        timing_sense : non_unate ;
        mode (receive_window, earliest) ;
        cell_rise (phy_load) { values ("0.8008, 0.8080, 0.8160, 0.8400, 0.8800, 0.9600") ; }
        cell_fall (phy_load) { values ("0.8008, 0.8080, 0.8160, 0.8400, 0.8800, 0.9600") ; }
        rise_transition (phy_load) { values ("0.0316, 0.0460, 0.0620, 0.1100, 0.1900, 0.3500") ; }
        fall_transition (phy_load) { values ("0.0316, 0.0460, 0.0620, 0.1100, 0.1900, 0.3500") ; }
      }
      timing () {
        related_pin  : "word_clk" ;
        timing_type  : rising_edge ;
        timing_sense : non_unate ;
        mode (receive_window, latest) ;
        cell_rise (phy_load) { values ("2.5008, 2.5080, 2.5160, 2.5400, 2.5800, 2.6600") ; }
        cell_fall (phy_load) { values ("2.5008, 2.5080, 2.5160, 2.5400, 2.5800, 2.6600") ; }
        rise_transition (phy_load) { values ("0.0316, 0.0460, 0.0620, 0.1100, 0.1900, 0.3500") ; }
        fall_transition (phy_load) { values ("0.0316, 0.0460, 0.0620, 0.1100, 0.1900, 0.3500") ; }
      }
    }

    bus (rx_k) {
      bus_type         : bus_16 ;
      direction        : output ;
      max_capacitance  : 0.20 ;
      related_power_pin  : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin  : "word_clk" ;
        timing_type  : rising_edge ;
        timing_sense : non_unate ;
        mode (receive_window, earliest) ;
        cell_rise (phy_load) { values ("0.8008, 0.8080, 0.8160, 0.8400, 0.8800, 0.9600") ; }
        cell_fall (phy_load) { values ("0.8008, 0.8080, 0.8160, 0.8400, 0.8800, 0.9600") ; }
        rise_transition (phy_load) { values ("0.0316, 0.0460, 0.0620, 0.1100, 0.1900, 0.3500") ; }
        fall_transition (phy_load) { values ("0.0316, 0.0460, 0.0620, 0.1100, 0.1900, 0.3500") ; }
      }
      timing () {
        related_pin  : "word_clk" ;
        timing_type  : rising_edge ;
        timing_sense : non_unate ;
        mode (receive_window, latest) ;
        cell_rise (phy_load) { values ("2.5008, 2.5080, 2.5160, 2.5400, 2.5800, 2.6600") ; }
        cell_fall (phy_load) { values ("2.5008, 2.5080, 2.5160, 2.5400, 2.5800, 2.6600") ; }
        rise_transition (phy_load) { values ("0.0316, 0.0460, 0.0620, 0.1100, 0.1900, 0.3500") ; }
        fall_transition (phy_load) { values ("0.0316, 0.0460, 0.0620, 0.1100, 0.1900, 0.3500") ; }
      }
    }

    bus (rx_valid) {
      bus_type         : bus_4 ;
      direction        : output ;
      max_capacitance  : 0.20 ;
      related_power_pin  : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin  : "word_clk" ;
        timing_type  : rising_edge ;
        timing_sense : non_unate ;
        mode (receive_window, earliest) ;
        cell_rise (phy_load) { values ("0.8008, 0.8080, 0.8160, 0.8400, 0.8800, 0.9600") ; }
        cell_fall (phy_load) { values ("0.8008, 0.8080, 0.8160, 0.8400, 0.8800, 0.9600") ; }
        rise_transition (phy_load) { values ("0.0316, 0.0460, 0.0620, 0.1100, 0.1900, 0.3500") ; }
        fall_transition (phy_load) { values ("0.0316, 0.0460, 0.0620, 0.1100, 0.1900, 0.3500") ; }
      }
      timing () {
        related_pin  : "word_clk" ;
        timing_type  : rising_edge ;
        timing_sense : non_unate ;
        mode (receive_window, latest) ;
        cell_rise (phy_load) { values ("2.5008, 2.5080, 2.5160, 2.5400, 2.5800, 2.6600") ; }
        cell_fall (phy_load) { values ("2.5008, 2.5080, 2.5160, 2.5400, 2.5800, 2.6600") ; }
        rise_transition (phy_load) { values ("0.0316, 0.0460, 0.0620, 0.1100, 0.1900, 0.3500") ; }
        fall_transition (phy_load) { values ("0.0316, 0.0460, 0.0620, 0.1100, 0.1900, 0.3500") ; }
      }
    }

    bus (rx_sync) {
      bus_type         : bus_4 ;
      direction        : output ;
      max_capacitance  : 0.20 ;
      related_power_pin  : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin  : "word_clk" ;
        timing_type  : rising_edge ;
        timing_sense : non_unate ;
        mode (receive_window, earliest) ;
        cell_rise (phy_load) { values ("0.8008, 0.8080, 0.8160, 0.8400, 0.8800, 0.9600") ; }
        cell_fall (phy_load) { values ("0.8008, 0.8080, 0.8160, 0.8400, 0.8800, 0.9600") ; }
        rise_transition (phy_load) { values ("0.0316, 0.0460, 0.0620, 0.1100, 0.1900, 0.3500") ; }
        fall_transition (phy_load) { values ("0.0316, 0.0460, 0.0620, 0.1100, 0.1900, 0.3500") ; }
      }
      timing () {
        related_pin  : "word_clk" ;
        timing_type  : rising_edge ;
        timing_sense : non_unate ;
        mode (receive_window, latest) ;
        cell_rise (phy_load) { values ("2.5008, 2.5080, 2.5160, 2.5400, 2.5800, 2.6600") ; }
        cell_fall (phy_load) { values ("2.5008, 2.5080, 2.5160, 2.5400, 2.5800, 2.6600") ; }
        rise_transition (phy_load) { values ("0.0316, 0.0460, 0.0620, 0.1100, 0.1900, 0.3500") ; }
        fall_transition (phy_load) { values ("0.0316, 0.0460, 0.0620, 0.1100, 0.1900, 0.3500") ; }
      }
    }

    bus (tx_load) {
      bus_type         : bus_4 ;
      direction        : output ;
      max_capacitance  : 0.20 ;
      related_power_pin  : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin  : "word_clk" ;
        timing_type  : rising_edge ;
        timing_sense : non_unate ;
        mode (receive_window, earliest) ;
        cell_rise (phy_load) { values ("0.8008, 0.8080, 0.8160, 0.8400, 0.8800, 0.9600") ; }
        cell_fall (phy_load) { values ("0.8008, 0.8080, 0.8160, 0.8400, 0.8800, 0.9600") ; }
        rise_transition (phy_load) { values ("0.0316, 0.0460, 0.0620, 0.1100, 0.1900, 0.3500") ; }
        fall_transition (phy_load) { values ("0.0316, 0.0460, 0.0620, 0.1100, 0.1900, 0.3500") ; }
      }
      timing () {
        related_pin  : "word_clk" ;
        timing_type  : rising_edge ;
        timing_sense : non_unate ;
        mode (receive_window, latest) ;
        cell_rise (phy_load) { values ("2.5008, 2.5080, 2.5160, 2.5400, 2.5800, 2.6600") ; }
        cell_fall (phy_load) { values ("2.5008, 2.5080, 2.5160, 2.5400, 2.5800, 2.6600") ; }
        rise_transition (phy_load) { values ("0.0316, 0.0460, 0.0620, 0.1100, 0.1900, 0.3500") ; }
        fall_transition (phy_load) { values ("0.0316, 0.0460, 0.0620, 0.1100, 0.1900, 0.3500") ; }
      }
    }

    bus (tx_data) {
      bus_type         : bus_128 ;
      direction        : input ;
      capacitance      : 0.004 ;
      max_transition   : 0.6 ;
      related_power_pin  : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "word_clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) { values ("1.5000") ; }
        fall_constraint (scalar) { values ("1.5000") ; }
      }
      timing () {
        related_pin : "word_clk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) { values ("0.5000") ; }
        fall_constraint (scalar) { values ("0.5000") ; }
      }
    }

    bus (tx_k) {
      bus_type         : bus_16 ;
      direction        : input ;
      capacitance      : 0.004 ;
      max_transition   : 0.6 ;
      related_power_pin  : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "word_clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) { values ("1.5000") ; }
        fall_constraint (scalar) { values ("1.5000") ; }
      }
      timing () {
        related_pin : "word_clk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) { values ("0.5000") ; }
        fall_constraint (scalar) { values ("0.5000") ; }
      }
    }

    bus (rate) {
      bus_type         : bus_8 ;
      direction        : input ;
      capacitance      : 0.004 ;
      max_transition   : 0.6 ;
      related_power_pin  : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "word_clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) { values ("1.5000") ; }
        fall_constraint (scalar) { values ("1.5000") ; }
      }
      timing () {
        related_pin : "word_clk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) { values ("0.5000") ; }
        fall_constraint (scalar) { values ("0.5000") ; }
      }
    }

    bus (power_down) {
      bus_type         : bus_4 ;
      direction        : input ;
      capacitance      : 0.004 ;
      max_transition   : 0.6 ;
      related_power_pin  : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "word_clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) { values ("1.5000") ; }
        fall_constraint (scalar) { values ("1.5000") ; }
      }
      timing () {
        related_pin : "word_clk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) { values ("0.5000") ; }
        fall_constraint (scalar) { values ("0.5000") ; }
      }
    }

    bus (rxp) {
      bus_type         : bus_4 ;
      direction        : input ;
      capacitance      : 0.2 ;
      related_power_pin  : AVDD ;
      related_ground_pin : AVSS ;
    }

    bus (rxn) {
      bus_type         : bus_4 ;
      direction        : input ;
      capacitance      : 0.2 ;
      related_power_pin  : AVDD ;
      related_ground_pin : AVSS ;
    }

    bus (txp) {
      bus_type         : bus_4 ;
      direction        : output ;
      max_capacitance  : 2.0 ;
      related_power_pin  : AVDD ;
      related_ground_pin : AVSS ;
    }

    bus (txn) {
      bus_type         : bus_4 ;
      direction        : output ;
      max_capacitance  : 2.0 ;
      related_power_pin  : AVDD ;
      related_ground_pin : AVSS ;
    }
  }
}
