/* Bond pad of the IHP SG13G2 pad ring: metal only, no device and no timing arc. The pin is an input, as
   the kit's LEF leaves its direction to the default. The pad's net has no routed wire, so neither
   extraction counts its metal; the constraints add it to each output's board load instead. */
library (bondpad_70x70) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1, pf);
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 1.2;

  cell (bondpad_70x70) {
    area : 4900.0;
    dont_touch : true;
    dont_use : true;
    pad_cell : true;
    pin (pad) {
      direction : input;
      is_pad : true;
      capacitance : 0.0;
    }
  }
}
