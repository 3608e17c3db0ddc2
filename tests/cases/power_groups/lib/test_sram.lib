/* Small SRAM view for the power group tests */
library (test_sram_lib) {
    delay_model : "table_lookup";
    time_unit : "1ns" ;
    voltage_unit : "1V" ;
    current_unit : "1mA" ;
    capacitive_load_unit(1, pF) ;
    leakage_power_unit : "1mW" ;

    cell (test_sram_64x8) {
        area : 1000.0;
        cell_leakage_power : 0.002;
        pin(csb0) {
            direction : input;
            capacitance : 0.005;
        }
        pin(clk0) {
            clock : true;
            direction : input;
            internal_power() {
                when : "!csb0";
                rise_power(scalar) {
                    values("1.000000e+01");
                }
                fall_power(scalar) {
                    values("1.000000e+01");
                }
            }
            internal_power() {
                when : "csb0";
                rise_power(scalar) {
                    values("2.0");
                }
                fall_power(scalar) {
                    values("4.0");
                }
            }
        }
        pin(clk1) {
            clock : true;
            direction : input;
            internal_power() {
                rise_power(scalar) {
                    values("5.0");
                }
                fall_power(scalar) {
                    values("5.0");
                }
            }
        }
        bus(dout0) {
            direction : output;
            pin(dout0[7:0]) {
                timing() {
                    related_pin : "clk0";
                    timing_type : falling_edge;
                    cell_rise(scalar) {
                        values("0.4");
                    }
                }
            }
        }
    }
}
