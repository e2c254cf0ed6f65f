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
