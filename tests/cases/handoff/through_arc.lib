/* a block view with one arc from a data input straight to an output, beside the reset's arc through its port gate */
library (through_arc) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  type ("tuser_type") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("block") {
    area : 10.0;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("reset_n") {
      direction : input;
      capacitance : 1.0;
    }
    bus("tuser") {
      bus_type : tuser_type;
      direction : input;
      pin("tuser[1]") {
        capacitance : 1.0;
      }
      pin("tuser[0]") {
        capacitance : 1.0;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("20.0");
          }
        }
      }
    }
    pin("tready") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("50.0");
        }
      }
      timing() {
        related_pin : "reset_n";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise(scalar) {
          values("30.0");
        }
      }
      timing() {
        related_pin : "tuser[1]";
        timing_sense : negative_unate;
        cell_fall(scalar) {
          values("40.0");
        }
      }
    }
  }
}
