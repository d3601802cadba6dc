/* Test input of make views-check-fault: a Liberty file cut short */
library (tme_slow) {
  time_unit : "1ns" ;
  cell (tme) {
    pin (clk) {
