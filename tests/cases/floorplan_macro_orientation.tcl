# a context memory turned so that its pins face its neighbour's back
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "R0"} {
    set origin [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation {*}$origin
    break
  }
}
