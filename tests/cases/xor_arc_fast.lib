/* ------------------------------------------------------------------ */
/* xor_arc_fast.lib: fast view, B to Y groups left out                */
/* ------------------------------------------------------------------ */

library (xor_arc_fast) {
  delay_model                   : table_lookup;
  time_unit                     : "1ps";
  voltage_unit                  : "1V";
  current_unit                  : "1mA";
  capacitive_load_unit (1, ff);
  nom_process                   : 1;
  nom_voltage                   : 0.77;
  nom_temperature               : 0;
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
        cell_rise (scalar)       { values ("15"); }
        cell_fall (scalar)       { values ("15"); }
        rise_transition (scalar) { values ("10"); }
        fall_transition (scalar) { values ("10"); }
      }
      timing () {
        related_pin  : "A";
        when         : "B";
        sdf_cond     : "B";
        timing_sense : negative_unate;
        cell_rise (scalar)       { values ("12"); }
        cell_fall (scalar)       { values ("12"); }
        rise_transition (scalar) { values ("10"); }
        fall_transition (scalar) { values ("10"); }
      }
    }
  }
}
