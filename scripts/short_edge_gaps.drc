# Gaps at the short edges of metal, measured on the whole layout
#
# The rule deck that the layout check runs codes the spacing rules of the
# design rule manual that depend on the length of the facing edges in a way
# that leaves some gaps at short edges unmeasured: a tip facing a long side
# on M1 to M3 is dropped by its M1.S.2 test (the marker touches the long
# edge), and its M8.S.2 test keeps only pairs with no edge of 80 nm or more.
# This script measures every such gap on the whole die with the manual's
# values (ASAP7 design rule manual, sections 3.12 and 3.18):
#
#   M1-M3  S.2  tip to side, one edge <= 36 nm, the other > 36 nm   25 nm
#          S.3  tip to tip, both edges 24 to 36 nm                  27 nm
#          S.4  tip to tip, both edges < 24 nm                      31 nm
#          S.5  tip to tip, one edge 24 to 36 nm, the other < 24 nm 31 nm
#   M8-M9  S.2  tip to side, one edge < 80 nm, the other >= 80 nm   43 nm
#          S.3  tip to tip, both edges < 80 nm                      46 nm
#
# Edges are those of the merged shapes of each layer, cells and macros
# included, measured where they face each other (projection). Each broken
# rule is written to the report as its own category, with every marker.
#
# Run: klayout -b -r scripts/short_edge_gaps.drc -rd in_gds=FILE -rd report=FILE
#      [-rd threads=N]

if !$in_gds || !$report
  raise "short_edge_gaps.drc needs -rd in_gds=FILE and -rd report=FILE"
end
if !File.exist?($in_gds)
  raise "short_edge_gaps.drc: no layout #{$in_gds}"
end

# KLayout reads a relative report path from the layout's folder
source(File.expand_path($in_gds))
report("Gaps at short edges", File.expand_path($report))
threads(($threads || "4").to_i)
deep

# Edges of length at most 36 nm and above: one database unit over the limit
# separates '<= 36 nm' from '> 36 nm'
d = 1.dbu

[[19, "M1"], [20, "M2"], [30, "M3"]].each do |layer, name|
  metal = input(layer, 0)
  edges = metal.edges
  tip = edges.with_length(0, 36.nm + d)
  side = edges.with_length(36.nm + d, nil)
  narrow = edges.with_length(0, 24.nm)
  middle = edges.with_length(24.nm, 36.nm + d)
  tip.separation(side, 25.nm, projection).output("#{name}.S.2", "#{name}.S.2 : Min. tip-to-side spacing, one edge <= 36 nm and the other > 36 nm : 25nm")
  middle.space(27.nm, projection).output("#{name}.S.3", "#{name}.S.3 : Min. tip-to-tip spacing, both edges >= 24 nm and <= 36 nm : 27nm")
  narrow.space(31.nm, projection).output("#{name}.S.4", "#{name}.S.4 : Min. tip-to-tip spacing, both edges < 24 nm : 31nm")
  middle.separation(narrow, 31.nm, projection).output("#{name}.S.5", "#{name}.S.5 : Min. tip-to-tip spacing, one edge >= 24 nm and <= 36 nm and the other < 24 nm : 31nm")
end

[[80, "M8"], [90, "M9"]].each do |layer, name|
  metal = input(layer, 0)
  edges = metal.edges
  tip = edges.with_length(0, 80.nm)
  side = edges.with_length(80.nm, nil)
  tip.separation(side, 43.nm, projection).output("#{name}.S.2", "#{name}.S.2 : Min. tip-to-side spacing, one edge < 80 nm and the other >= 80 nm : 43nm")
  tip.space(46.nm, projection).output("#{name}.S.3", "#{name}.S.3 : Min. tip-to-tip spacing, both edges < 80 nm : 46nm")
end
