/* Dabchick-PIMC core PLL, SS corner (0.63 V, 100 C).
   Our own timing view of the clocking team's black box, written by hand from its
   interface figures: cfg is captured on the rising edge of ref_clk with 200 ps of
   setup and 150 ps of hold at the pins, at every corner. clk_out is the core clock
   source, and lock is asynchronous, so neither has an arc. */

library (pimc_pll_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);

  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;
  voltage_map (VDD_PLL, 0.63);
  voltage_map (VSS_PLL, 0);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  default_max_transition : 320;
  default_fanout_load : 1;
  default_cell_leakage_power : 0;

  lu_table_template (pll_constraint_2x2) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 ("5, 320");
    index_2 ("5, 320");
  }

  type (pll_cfg_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
    downto : true;
  }

  cell (pimc_pll) {
    area : 1600;
    is_macro_cell : true;
    interface_timing : true;
    cell_leakage_power : 14000;

    pg_pin (VDD_PLL) {
      voltage_name : VDD_PLL;
      pg_type : primary_power;
    }
    pg_pin (VSS_PLL) {
      voltage_name : VSS_PLL;
      pg_type : primary_ground;
    }

    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
      max_transition : 320;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS_PLL;
    }

    bus (cfg) {
      bus_type : pll_cfg_bus;
      direction : input;
      capacitance : 0.6;
      max_transition : 320;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS_PLL;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (pll_constraint_2x2) {
          values ("200, 200", "200, 200");
        }
        fall_constraint (pll_constraint_2x2) {
          values ("200, 200", "200, 200");
        }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (pll_constraint_2x2) {
          values ("150, 150", "150, 150");
        }
        fall_constraint (pll_constraint_2x2) {
          values ("150, 150", "150, 150");
        }
      }
    }

    pin (clk_out) {
      direction : output;
      max_capacitance : 40;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS_PLL;
    }

    pin (lock) {
      direction : output;
      max_capacitance : 20;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS_PLL;
    }
  }
}
