# Fill of the streamed chip on Activ, GatPoly and Metal1 to TopMetal2

source($input, $top)
deep
threads(8)
verbose(false)

# Cells
# A cell's box stands in for its own Activ, GatPoly, contacts and wells,
# which would take most of the run to size one by one, so no Activ or GatPoly
# fill goes over a cell. Metal fill stays off the SRAMs and the bond pads only.
# The pad ring's cells have no Metal2 at all, and with them kept out too
# Metal2 reached 34.7% of the die. The seal ring and vias are cells as well,
# so they are left out.
layout = source.layout
cells = RBA::Region::new
blocks = RBA::Region::new
layout.top_cell.each_inst do |instance|
  name = instance.cell.name
  next if name == "sealring_top" || name.start_with?("VIA_")
  cells.insert(instance.bbox)
  if name.start_with?("RM_") || name.start_with?("bondpad")
    blocks.insert(instance.bbox)
  end
end
cell_area = DRC::DRCLayer::new(self, cells.merged)
block_area = DRC::DRCLayer::new(self, blocks.merged)
frame = extent.sized(-$clearance.to_f.um)

# Activ and GatPoly
# Outside the cells' boxes grown by 1.5 um, the largest keep-out of the kit's
# fill rules (AFil.i), with the kit's own patterns and steps.
open_area = frame - cell_area.sized(1.5.um) - input(1, 23) - input(5, 23)
activ_fill = fill_pattern("Act_FILL_CELL").shape(1, 22, box(0.0, 0.0, 3.4, 3.4)).origin(-0.8, 0.0).dim(5.0, 3.4)
gatpoly_fill = fill_pattern("GatP_FILL_CELL").shape(5, 22, box(0.0, 0.0, 5.0, 1.4)).origin(0.0, -1.0).dim(5.0, 3.4)
open_area.fill(activ_fill, hstep(5.0, 2.5), vstep(0.0, 5.0))
open_area.fill(gatpoly_fill, hstep(10.0, 0.0), vstep(5.0, 2.5))

# Metal1 to Metal5
# Squares of 3.5 um on a 4.1 um pitch, 73% where nothing else is, under the
# 75% that any 800 um window may hold (MFil.k). On Metal1 and Metal2, which
# the cells and the short wires crowd, what is left between wires also takes
# 0.8 um squares on a 1.3 um pitch. Both keep 0.45 um from drawn metal, a
# little over MFil.c. Metal3 to Metal5 reach 54% to 58% of the die without
# the small squares, close to the kit's 60%.
[[8, "M1"], [10, "M2"], [30, "M3"], [50, "M4"], [67, "M5"]].each do |layer, name|
  metal = input(layer, 0) + input(layer, 2)
  free = frame - block_area - metal.sized(0.45.um) - input(layer, 23) - input(layer, 24)
  large = fill_pattern("#{name}_FILL_LARGE").shape(layer, 22, box(0.0, 0.0, 3.5, 3.5))
  small = fill_pattern("#{name}_FILL_SMALL").shape(layer, 22, box(0.0, 0.0, 0.8, 0.8))
  rest = free.fill_with_left(large, hstep(4.1), vstep(4.1))
  if layer == 8 || layer == 10
    rest.fill(small, hstep(1.3), vstep(1.3))
  end
end

# TopMetal1 and TopMetal2, the kit's 5 x 10 um shapes, 3 um from drawn metal
[[126, "TM1"], [134, "TM2"]].each do |layer, name|
  metal = input(layer, 0) + input(layer, 2)
  free = frame - block_area - metal.sized(3.0.um) - input(layer, 23) - input(layer, 24)
  shape = fill_pattern("#{name}_FILL").shape(layer, 22, box(0.0, 0.0, 5.0, 10.0))
  free.fill(shape, hstep(8.05), vstep(13.05))
end

# Density of every filled layer over the die, for the report
die = extent.area
File.open($report, "w") do |report|
  [[1, "Activ"], [5, "GatPoly"], [8, "Metal1"], [10, "Metal2"], [30, "Metal3"], [50, "Metal4"],
   [67, "Metal5"], [126, "TopMetal1"], [134, "TopMetal2"]].each do |layer, name|
    covered = (input(layer, 0) + input(layer, 22)).area
    report.puts(format("%-10s %5.1f%% of the die", name, 100.0 * covered / die))
  end
end

layout.write($output)
