library (leaf) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);
  nom_process : 1.0;
  nom_voltage : 0.63;
  nom_temperature : 100.0;
  cell (leaf) {
    area : 100.0;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) { values ("150.0"); }
        cell_fall (scalar) { values ("160.0"); }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) { values ("300.0"); }
        cell_fall (scalar) { values ("310.0"); }
      }
    }
    pin (d) {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("20.0"); }
        fall_constraint (scalar) { values ("20.0"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("10.0"); }
        fall_constraint (scalar) { values ("10.0"); }
      }
    }
    pin (q) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("50.0"); }
        cell_fall (scalar) { values ("50.0"); }
        rise_transition (scalar) { values ("20.0"); }
        fall_transition (scalar) { values ("20.0"); }
      }
    }
  }
}
