# Metal and TopMetal fill of one layer, by the kit's fill rules, inside the seal ring. Each layer runs
# in a process of its own and writes its fill alone, so that the layers fill side by side.
deep
threads(1)
verbose(true)
target($fill, $top)

# LAYERS
numbers = {
  "Metal1" => 8, "Metal2" => 10, "Metal3" => 30, "Metal4" => 50, "Metal5" => 67,
  "TopMetal1" => 126, "TopMetal2" => 134
}
number = numbers[$layer]
metal = input(number, 0)
filler = input(number, 22)
keepout = input(number, 23) | input(number, 24) | input(160, 0)
trans = input(26, 0)
inside = input(39, 0).holes

# FILL
# TopMetal takes 5 x 10 um blocks 3.05 um apart, as the kit's own fill does against the 3.0 um rule.
# The lower metals keep 0.42 um from metal (MnFil.c) and 1 um from TRANS (MnFil.d), and fill shapes
# stand 0.42 um apart (MnFil.b), at least 1 um wide and at most 5 um (MnFil.a1, a2). First 3.5 um
# squares where they fit; then 1 x 3 um bars along the layer's routing direction, whose origin moves
# until no more fit, so that the channels between routed wires fill; then 1 um squares in what is left.
if $layer.start_with?("TopMetal")
  area = inside - (metal.sized(3.0) | trans.sized(4.9) | filler | keepout | trans)
  block = fill_pattern("#{$layer}_FILL").shape(number, 22, box(0.0, 0.0, 5.0, 10.0))
  area.fill(block, hstep(8.05), vstep(13.05))
else
  space = 0.42
  vertical = [10, 50].include?(number)
  area = inside - (metal.sized(0.42) | filler.sized(space) | trans.sized(1.0) | keepout | trans)
  square = fill_pattern("#{$layer}_FILL_L").shape(number, 22, box(0.0, 0.0, 3.5, 3.5)).margin(space, space)
  rest = area.fill_with_left(square, hstep(3.5 + space), vstep(3.5 + space))
  if vertical
    bar = fill_pattern("#{$layer}_FILL_B").shape(number, 22, box(0.0, 0.0, 1.0, 3.0))
    rest = rest.fill_with_left(bar, hstep(1.0 + space), vstep(3.0 + space), multi_origin)
  else
    bar = fill_pattern("#{$layer}_FILL_B").shape(number, 22, box(0.0, 0.0, 3.0, 1.0))
    rest = rest.fill_with_left(bar, hstep(3.0 + space), vstep(1.0 + space), multi_origin)
  end
  dot = fill_pattern("#{$layer}_FILL_S").shape(number, 22, box(0.0, 0.0, 1.0, 1.0))
  rest.fill(dot, hstep(1.0 + space), vstep(1.0 + space), multi_origin)
end
