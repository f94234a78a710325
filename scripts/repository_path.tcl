# Paths as reports print them, relative to the repository root

set repository_root [file normalize [file join [file dirname [info script]] ..]]

# build/ is usually a link to a cache disk, and file normalize follows it, so its target is
# mapped back to build/ before the root is stripped.
proc repository_path {path} {
  set root $::repository_root
  set build [file dirname [file normalize [file join $root build x]]]
  set path [file normalize $path]
  foreach {prefix label} [list $build build $root ""] {
    if {[string first $prefix/ $path] == 0} {
      return [file join {*}[concat $label [lrange [file split $path] [llength [file split $prefix]] end]]]
    }
  }
  return $path
}
