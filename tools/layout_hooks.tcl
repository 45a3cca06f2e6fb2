# Options of laypnr's own for the tile's back-end stages, which call these
# procs where OpenROAD's commands have no such option.

# The tree builder spends skew on setup timing unless -max_skew bounds it.
# Without -max_slew it aims its leaves at 0.77 of the constraints' clock-path
# transition limit where one is set, and at the libraries' own pace (37.5 ps
# for the tile at SS) where none is.
proc clock_tree_options {max_skew {leaf_slew {}}} {
  set options [list -max_skew $max_skew]
  if {$leaf_slew ne ""} { lappend options -max_slew $leaf_slew }
  return $options
}
