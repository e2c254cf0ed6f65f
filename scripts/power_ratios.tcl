# Typical-corner power of one bench run from its gate-level activity
set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
source $platform/liberty_suppressions.tcl

foreach vt {L R SL} {
  read_liberty $library/asap7sc7p5t_AO_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz
  read_liberty $library/asap7sc7p5t_OA_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_SIMPLE_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $library/$macro.lib
}

read_db $::env(POWER_DATABASE)
read_sdc $::env(RAMIE_ROOT)/constraints/func.sdc

# Parasitics
source $platform/setRC.tcl
set spef [file rootname $::env(POWER_DATABASE)].spef
if {[file exists $spef]} {
  read_spef $spef
  puts "POWER parasitics extracted $spef"
} else {
  estimate_parasitics -placement
  puts "POWER parasitics estimated from placement"
}

# Activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation > $::env(POWER_REPORT).annotation
report_activity_annotation -report_unannotated > $::env(POWER_REPORT).unannotated

# Power
report_power -digits 4 > $::env(POWER_REPORT)
report_power -format json -digits 6 > $::env(POWER_REPORT).json
