# Extraction by the sign-off's extractor

source [file join [file dirname [info script]] extraction.tcl]
set ::rcx_folder [file dirname [file normalize [info script]]]

# Extract the session's layout with OpenROAD's extractor, as the sign-off does
# The layout tool's own extraction reads 0.6% to 12% more capacitance a net than the sign-off's, and
# up to 0.12 ns more delay on the slowest paths, and none of its options closes that. The layout goes
# over as DEF, with the technology and cell LEFs and the kit's LEF of each macro that it places. Each
# corner's file is written as PREFIX_CORNER.spef.
proc extract_with_openroad {prefix corners count_fill} {
  set def $prefix.def
  write_def $def

  # Find the LEFs of the layout
  set lefs [list $::env(TECH_LEF) [file join [file dirname $::env(TECH_LEF)] sg13g2_stdcell.lef]]
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      dict set macros [[$inst getMaster] getName] 1
    }
  }
  foreach macro [dict keys $macros] {
    set lef [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lef $macro.lef]
    if { ![file exists $lef] } {
      error "extraction: no LEF of macro $macro at $lef"
    }
    lappend lefs $lef
  }

  # Run the extractor
  set ::env(LEF_FILES) $lefs
  set ::env(DEF_FILE) $def
  set ::env(COUNT_FILL) $count_fill
  set ::env(SPEF_PREFIX) $prefix
  set ::env(CORNERS) $corners
  set log $prefix.log
  if { [catch {exec openroad -no_splash -threads [thread_count] -exit \
                 [file join $::rcx_folder rcx_parasitics.tcl] >& $log} message] } {
    error "extraction: OpenROAD's extractor failed, see $log"
  }
  foreach corner $corners {
    if { ![file exists ${prefix}_$corner.spef] } {
      error "extraction: OpenROAD's extractor wrote no ${prefix}_$corner.spef, see $log"
    }
  }
  file delete $def
  utl::info FLW 972 "extraction: OpenROAD's extractor wrote $prefix at $corners, fill counted $count_fill"
}
