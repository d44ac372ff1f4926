# Spare cell plan

# Cluster contents, in two stacked rows
# The mix covers a control-path fix: inversion, two-input gates, and-or and
# or-and gates, parity, a buffer and a scan flop. One tie cell holds all 37
# inputs of the cluster low.
set spare_rows {
  {TIELOx1 SDFHx1 INVx1 INVx1 NAND2x1 NOR2x1 AND2x2 OR2x2 BUFx4}
  {AOI21x1 OAI21x1 AOI22x1 OAI22x1 AO22x1 XOR2x1 XNOR2x1}
}
set spare_suffix _ASAP7_75t_L

# Grid
# Each region is split into equal steps of at most this pitch in x and y, with a
# cluster at the centre of each step. Every row site then lies within the plan's
# distance of a cluster centre.
set spare_pitch 23.0
set spare_distance 18.0

# Planned clusters on each outline
# On the base's, the band south of the macro row takes 11 x 3, the strips west
# and east of it 1 x 4 each, and the four macro channels 1 x 4 each. On the
# eight-lane derivative's, the band takes 12 x 4 and the strips 2 x 4 each.
set spare_lanes [expr {[info exists ::env(TD_LANES)] ? $::env(TD_LANES) : 4}]
set spare_clusters [dict get {4 57 8 80} $spare_lanes]
