/* ------------------------------------------------------------------ */
/* xor_arc_slow.lib: slow view of the arc check cell                  */
/* ------------------------------------------------------------------ */

library (xor_arc_slow) {
  delay_model                   : table_lookup;
  time_unit                     : "1ps";
  voltage_unit                  : "1V";
  current_unit                  : "1mA";
  capacitive_load_unit (1, ff);
  nom_process                   : 1;
  nom_voltage                   : 0.63;
  nom_temperature               : 100;
  input_threshold_pct_rise      : 50;
  input_threshold_pct_fall      : 50;
  output_threshold_pct_rise     : 50;
  output_threshold_pct_fall     : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;

  cell (XOR2_CASE) {
    area : 0.1;
    pin (A) { direction : input; capacitance : 0.5; }
    pin (B) { direction : input; capacitance : 0.5; }
    pin (Y) {
      direction : output;
      function  : "(A * !B) + (!A * B)";
      timing () {
        related_pin  : "A";
        when         : "!B";
        sdf_cond     : "~B";
        timing_sense : positive_unate;
        cell_rise (scalar)       { values ("30"); }
        cell_fall (scalar)       { values ("30"); }
        rise_transition (scalar) { values ("10"); }
        fall_transition (scalar) { values ("10"); }
      }
      timing () {
        related_pin  : "A";
        when         : "B";
        sdf_cond     : "B";
        timing_sense : negative_unate;
        cell_rise (scalar)       { values ("25"); }
        cell_fall (scalar)       { values ("25"); }
        rise_transition (scalar) { values ("10"); }
        fall_transition (scalar) { values ("10"); }
      }
      timing () {
        related_pin  : "B";
        when         : "!A";
        sdf_cond     : "~A";
        timing_sense : positive_unate;
        cell_rise (scalar)       { values ("32"); }
        cell_fall (scalar)       { values ("32"); }
        rise_transition (scalar) { values ("10"); }
        fall_transition (scalar) { values ("10"); }
      }
      timing () {
        related_pin  : "B";
        when         : "A";
        sdf_cond     : "A";
        timing_sense : negative_unate;
        cell_rise (scalar)       { values ("27"); }
        cell_fall (scalar)       { values ("27"); }
        rise_transition (scalar) { values ("10"); }
        fall_transition (scalar) { values ("10"); }
      }
    }
  }
}
