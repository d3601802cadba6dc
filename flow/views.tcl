# Views of the kit and the SRAMs at the slow corner
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram7_64x28.lef
foreach vt {L R} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
