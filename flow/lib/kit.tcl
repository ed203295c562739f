# ASAP7 views, read in place from the installed platform

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set kit_cache build/kit/lib

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names {fakeram7_256x256 fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64}

# Unpacks a gzipped Liberty file once into the build cache.
proc kit_liberty {path} {
  global kit_cache
  if {![string match *.gz $path]} {
    return $path
  }
  file mkdir $kit_cache
  set plain $kit_cache/[file rootname [file tail $path]]
  if {![file exists $plain]} {
    exec gzip -dc $path > $plain.tmp
    file rename -force $plain.tmp $plain
  }
  return $plain
}

# Liberty files of one corner (SS, TT or FF) for the given threshold flavours.
proc kit_corner_libs {corner flavours} {
  global lib_dir
  set files {}
  foreach flavour $flavours {
    foreach group {AO INVBUF OA SIMPLE} {
      foreach path [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*] {
        if {[string match *250407* $path]} {
          continue
        }
        lappend files [kit_liberty $path]
      }
    }
    lappend files [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_*.lib] 0]
  }
  return $files
}

proc kit_macro_libs {} {
  global lib_dir macro_names
  set files {}
  foreach name $macro_names {
    lappend files $lib_dir/$name.lib
  }
  return $files
}

proc kit_macro_lefs {} {
  global platform macro_names
  set files {}
  foreach name $macro_names {
    lappend files $platform/lef/$name.lef
  }
  return $files
}
