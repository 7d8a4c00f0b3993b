/* Small block model for the failing case of the model check at an input.
   din_a and din_b meet in one gate. The setup arc of din_a reads 0.30 ns,
   that of din_a alone; with din_b at its slew limit the flat figures give
   0.32 ns. */
library (input_slew) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  capacitive_load_unit (1, pF);
  pulling_resistance_unit : "1kohm";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;

  cell (small_block) {
    area : 100.0;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.005;
      max_transition : 2.5;
    }
    pin (din_a) {
      direction : input;
      capacitance : 0.002;
      max_transition : 2.5;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.30"); }
        fall_constraint (scalar) { values ("0.30"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.10"); }
        fall_constraint (scalar) { values ("0.10"); }
      }
    }
    pin (din_b) {
      direction : input;
      capacitance : 0.002;
      max_transition : 2.5;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.32"); }
        fall_constraint (scalar) { values ("0.32"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.10"); }
        fall_constraint (scalar) { values ("0.10"); }
      }
    }
    pin (dout) {
      direction : output;
      max_transition : 2.5;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("1.20"); }
        cell_fall (scalar) { values ("1.20"); }
        rise_transition (scalar) { values ("0.10"); }
        fall_transition (scalar) { values ("0.10"); }
      }
    }
  }
}
