/* Timing view whose reg_ack has no transition table */
library (vqm_missing_transition) {
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  lu_table_template(load_only) {
    variable_1 : total_output_net_capacitance;
    index_1("0.01,0.05,0.2");
  }
  cell ("vqm") {
    pin("clk") {
      direction : input;
      capacitance : 0.005;
    }
    pin("out_valid") {
      direction : output;
      capacitance : 0.02;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        rise_transition(load_only) {
          values("0.1,0.3,0.9");
        }
        fall_transition(load_only) {
          values("0.1,0.25,0.8");
        }
      }
    }
    pin("in_ready") {
      direction : output;
      capacitance : 0.01;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        rise_transition(scalar) {
          values("0.2");
        }
      }
    }
    bus("reg_rdata") {
      direction : output;
      pin("reg_rdata[0]") {
        direction : output;
        capacitance : 0.01;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          rise_transition(load_only) {
            values("0.1,0.3,0.9");
          }
        }
      }
    }
    pin("reg_ack") {
      direction : output;
      capacitance : 0.01;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(load_only) {
          values("1.0,1.2,1.8");
        }
      }
    }
    pin("bist_rdata[0]") {
      direction : output;
      capacitance : 0.01;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        rise_transition(load_only) {
          values("0.1,0.3,0.9");
        }
      }
    }
    pin("scan_out[0]") {
      direction : output;
      capacitance : 0.01;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        rise_transition(load_only) {
          values("0.1,0.3,0.9");
        }
      }
    }
  }
}
