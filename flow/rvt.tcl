# Regular-threshold cells

# Read the RVT views
# The ECO slows hold-critical cells by swapping them to RVT, whose cells have
# the footprints and pins of their LVT twins, so no wire moves. The older
# SIMPLE library is read where the kit ships two.
set rvt_platform $::env(FLOW_HOME)/platforms/asap7
foreach {corner tag} {slow SS fast FF} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob $rvt_platform/lib/NLDM/asap7sc7p5t_${group}_RVT_${tag}_nldm_2*.lib*]]
    read_liberty -corner $corner [lindex $files 0]
  }
}

# Add the RVT masters to the database
if {[[ord::get_db] findLib asap7sc7p5t_28_R_1x_220121a] eq "NULL"} {
  read_lef -library $rvt_platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
