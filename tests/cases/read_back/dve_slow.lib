library (dve_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1nW";
  pulling_resistance_unit : "1kohm";
  nom_process : 1;
  nom_voltage : 0.63;
  nom_temperature : 100;
  cell (dve) {
    area : 116.64;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin (rast_ready) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("100.0"); }
        cell_fall (scalar) { values ("100.0"); }
      }
    }
  }
}
