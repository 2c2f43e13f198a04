# the final layout from its DEF as the sign-off reads it, then the views and parasitics of each corner
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

set corners $::env(SESSION_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $library
  }
}
read_def $::env(DEF_FILE)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_FILE)
}
