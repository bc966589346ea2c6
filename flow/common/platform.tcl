set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform/lef
set lib_dir $platform/lib/NLDM

suppress_message STA 1212

proc read_physical {macros} {
  global lef_dir
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $lef_dir/$macro.lef
  }
}

# corner is SS, TT or FF; the fakeram views are typical only and serve every corner
proc read_timing {corner macros} {
  global lib_dir
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                      SEQ_${vt}_${corner}_nldm_220123.lib] {
      read_liberty $lib_dir/asap7sc7p5t_$name
    }
  }
  foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
  }
}

proc set_platform_rc {} {
  global platform
  source $platform/setRC.tcl
  # the platform estimates clock wires at 51 ohm/um, but the tree is routed on M5 at 19
  set_wire_rc -clock -layer M5
}

proc dont_use_cells {} {
  # DFFHQx4 has no scan twin; the rest follows the platform
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}]
}

# several corners in one session, for repair at the slow and fast corners together
proc read_timing_corners {corners macros} {
  global lib_dir
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
      foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                        OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                        SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_$name
      }
    }
    foreach macro $macros {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}
