# fast corner beside the slow one
# Setup is repaired at the slow corner and hold at both. The macros have a
# typical view only, so the same file serves both scenes.
foreach liberty $::env(FAST_LIBERTY_FILES) {
  if {$liberty ni $::env(LIBERTY_FILES)} {
    read_liberty $liberty
  }
}
define_scene slow -liberty $::env(LIBERTY_FILES)
define_scene fast -liberty $::env(FAST_LIBERTY_FILES)
set scenes {slow fast}
