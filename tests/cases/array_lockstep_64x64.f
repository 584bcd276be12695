// ============================================================================
// array_lockstep_64x64.f : sources of the 64x64 array lockstep simulation
// ============================================================================
rtl/bank_64x64/svc_array.sv
model/fakeregfile_64x64.sv
model/svc_array_model.sv
tb/array_64x64/svc_array_lockstep_tb.sv
