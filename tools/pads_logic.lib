/* Pads as plain logic for the equivalence check */

/* The kit's pad views leave the checker no function to read, so it treats
   the pads as boxes and the held test inputs never reach the core. Here an
   input pad is a buffer from pad to p2c and an output pad one from c2p to
   pad. Timing and the other checks keep reading the kit's views. */
library (pads_logic) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);

  cell (sg13g2_IOPadIn) {
    pin (pad) { direction : input; }
    pin (p2c) { direction : output; function : "pad"; }
  }

  cell (sg13g2_IOPadOut16mA) {
    pin (c2p) { direction : input; }
    pin (pad) { direction : output; function : "c2p"; }
  }

  cell (sg13g2_IOPadVdd) { }
  cell (sg13g2_IOPadVss) { }
  cell (sg13g2_IOPadIOVdd) { }
  cell (sg13g2_IOPadIOVss) { }
}
