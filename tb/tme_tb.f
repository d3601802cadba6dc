// Testbench files in compile order, after the RTL
model/tme_model.sv
tb/tme_tb.sv
tb/fakeram7_64x28.v
$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x256.v
