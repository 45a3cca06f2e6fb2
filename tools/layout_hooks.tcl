# Options of laypnr's own for the tile's back-end stages, which call these
# procs where OpenROAD's commands have no such option.

# The tree builder spends skew on setup timing unless -max_skew bounds it.
proc clock_tree_options {max_skew} {
  list -max_skew $max_skew
}
