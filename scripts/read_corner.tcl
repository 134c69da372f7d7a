# Liberty of one corner (CORNER slow, typical or fast): every cell flavour the flow uses, and the macros
set platform $::env(FLOW_HOME)/platforms/asap7
define_corners $::env(CORNER)
set corner_pattern [dict get {slow SS typical TT fast FF} $::env(CORNER)]
foreach flavour {LVT RVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner_pattern}_nldm_*] {
    if { ![string match *FAKE* $file] } {
      read_liberty $file
    }
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
