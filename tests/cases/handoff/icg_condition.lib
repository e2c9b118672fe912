/* Bad input of scripts/handoff_liberty.py: one clock gate laid out as the kit's SEQ libraries lay it out,
   with the condition of the CLK to GCLK falling arc written as "(ENA + SE)". The script must fail on it,
   as it would on a kit whose condition changed. */
library (icg_condition) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  cell (ICGx1_ASAP7_75t_R) {
    area : 0.26244;
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (CLK) {
      clock : true;
      clock_gate_clock_pin : true;
      direction : input;
      capacitance : 0.6;
    }
    pin (ENA) {
      clock_gate_enable_pin : true;
      direction : input;
      capacitance : 0.5;
    }
    pin (SE) {
      clock_gate_enable_pin : true;
      direction : input;
      capacitance : 0.5;
    }
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : output;
      state_function : "CLK & IQ";
      timing () {
        related_pin : "CLK";
        sdf_cond : "(ENA | SE)";
        timing_sense : positive_unate;
        timing_type : combinational_fall;
        when : "(ENA + SE)";
        cell_fall (scalar) {
          values ("20");
        }
        fall_transition (scalar) {
          values ("12");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
        cell_rise (scalar) {
          values ("19");
        }
        rise_transition (scalar) {
          values ("12");
        }
        cell_fall (scalar) {
          values ("20");
        }
        fall_transition (scalar) {
          values ("12");
        }
      }
    }
  }
}
