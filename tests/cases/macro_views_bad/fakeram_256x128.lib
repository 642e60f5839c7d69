/* Hand-written SRAM view whose clock pin's internal_power group is not closed */
library(fakeram_256x128) {
    time_unit : "1ns";
    leakage_power_unit : "1uW";
    cell(fakeram_256x128) {
        area : 1375.941;
        pin(clk) {
            direction : input;
            clock : true;
            internal_power() {
                rise_power(scalar) {
                    values ("1.345");
                }
                fall_power(scalar) {
                    values ("1.345");
                }
        }
        pin(ce_in) {
            direction : input;
        }
        cell_leakage_power : 128.900;
    }
}
