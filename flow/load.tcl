# Slow and fast corners, then the database named by the stage
set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
source $platform/liberty_suppressions.tcl

# The kit's fast RVT SIMPLE view has a few more XOR and half-adder arcs than the slow one.
suppress_message STA 1111
define_corners slow fast

foreach {corner process} {slow SS fast FF} {
  foreach vt {L R SL} {
    read_liberty -corner $corner $library/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $library/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $library/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $library/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $library/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }

  # The SRAMs have one typical view, which stands in at both corners.
  foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
    read_liberty -corner $corner $library/$macro.lib
  }
}

read_db $database

# Cells kept out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Test ports in the flow
# The flow reads the functional constraints with scan_en and test_mode free, so that the
# tree keeps both enables of every clock gate and the shift paths get hold repair.
# scan_en gets hold repair from its own port too, since sign-off times its hold in the scan
# mode. Its setup is left out here: shift runs at the test period, where the scan mode gives
# the port 4 ns, and the functional budget of 364 ps against a fanout of every flop would
# only drive upsizing that no mode needs. test_mode is constant in each mode, held by case
# analysis at sign-off, so none of its paths is timed here.
# With test_mode free, the reset pins also reach the outputs through the test-mode branch of
# their synchronizers, which the scan mode declares false (the tester never strobes an output
# in the cycle in which it moves a reset). Left in, the reset pins' bound of one compute
# cycle, less the register port's output delay of 2.5 ns, would leave those paths no time.
proc free_test_ports {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_false_path -setup -from [get_ports scan_en]
  set_false_path -from [get_ports test_mode]
  set_false_path -from [get_ports {rst_n reg_rst_n}] -to [all_outputs]
}
