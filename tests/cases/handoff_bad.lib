library (handoff_bad) {
  delay_model : table_lookup ;
  time_unit : "1ps" ;
  capacitive_load_unit (1, ff) ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  pulling_resistance_unit : "1kohm" ;
  leakage_power_unit : "1nW" ;
  nom_process : 1.0 ;
  nom_voltage : 0.63 ;
  nom_temperature : 100.0 ;
  cell (ginan_vs) {
    area : 200.0 ;
    pin (clk) {
      direction : input ;
      clock : true ;
      capacitance : 1.0 ;
    }
    pin (a) {
      direction : input ;
      capacitance : 1.0 ;
    }
    pin (y) {
      direction : input ;
      capacitance : 1.0 ;
    }
    pin (ring_out) {
      direction : output ;
    }
  }
}
