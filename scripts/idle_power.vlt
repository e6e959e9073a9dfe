`verilator_config
// cells and macros stay out of the trace: verilator 5.046 stops with an internal
// error on this bench when the cell models are traced too
tracing_off -file "*/cells.v"
tracing_off -file "*/RM_IHPSG13_*.v"
