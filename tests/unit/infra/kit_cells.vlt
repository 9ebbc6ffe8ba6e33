`verilator_config
// Kit cell models are not ours to lint
lint_off -file "*/platforms/asap7/verilog/stdcell/*"
