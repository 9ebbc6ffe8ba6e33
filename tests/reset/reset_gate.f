tb/models/qrd_fault_pkg.sv
tb/models/fakeram_256x128.sv
tests/reset/reset_gate_tb.sv
