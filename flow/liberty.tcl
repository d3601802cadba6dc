# Liberty of the kit and the SRAMs at one corner

# The corner comes from TME_CORNER (slow, typical or fast); slow by default
set corner_name [expr {[info exists ::env(TME_CORNER)] ? $::env(TME_CORNER) : "slow"}]
set corner_tag [dict get {slow SS typical TT fast FF} $corner_name]
set platform $::env(FLOW_HOME)/platforms/asap7
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt {L R SL} {
  dict for {group release} $releases {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_$release
  }
}

# The SRAMs have one typical view for every corner
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
