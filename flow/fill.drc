# Metal and TopMetal fill of one layer, by the kit's fill rules, inside the seal ring. Each layer runs
# in a process of its own and writes its fill alone, so that the layers fill side by side; a lower
# metal runs as two processes, one for each half of the die (-rd part=west or east), whose fill keeps
# 0.2125 um from the middle so that the halves' shapes stand 0.425 um apart.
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
# The lower metals keep 0.42 um from metal (MnFil.c) and 1 um from TRANS (MnFil.d), and their fill
# shapes stand 0.42 um apart (MnFil.b), at least 1 um wide and at most 5 um (MnFil.a1, a2). Open areas
# take 3.5 um squares on a 5 um pitch (49%, which keeps the windows over the banks under the 75%
# bound); the channels between routed wires then take bars of 2 x 3, 1 x 3 and 1 x 2 um along the
# layer's routing direction, and 1 um squares in what is left, each with an origin that moves until no
# more fit. Those moving origins fall off the kit's 5 nm drawing grid, so the merge step moves every
# fill instance down to the grid (less than 5 nm); each margin here is one grid step wider than its
# rule (0.425 um for 0.42, 1.005 for 1), so that the moved shapes still keep the rules.
if $layer.start_with?("TopMetal")
  area = inside - (metal.sized(3.0) | trans.sized(4.9) | filler | keepout | trans)
  block = fill_pattern("#{$layer}_FILL").shape(number, 22, box(0.0, 0.0, 5.0, 10.0))
  area.fill(block, hstep(8.05), vstep(13.05))
else
  grid = 0.005
  space = 0.42 + grid
  if $part
    die = inside.bbox
    middle = (die.left + die.right) / 2
    half = polygon_layer
    if $part == "west"
      half.insert(RBA::DBox::new(die.left, die.bottom, middle - space / 2, die.top))
    elsif $part == "east"
      half.insert(RBA::DBox::new(middle + space / 2, die.bottom, die.right, die.top))
    else
      raise "fill: part must be west or east, not #{$part}"
    end
    inside = inside & half
  end
  tag = $part ? "#{$layer}_#{$part}" : $layer
  vertical = [10, 50].include?(number)
  area = inside.sized(-grid) - (metal.sized(space) | filler.sized(space) | trans.sized(1.0 + grid) | keepout.sized(grid) | trans)
  square = fill_pattern("#{tag}_FILL_L").shape(number, 22, box(0.0, 0.0, 3.5, 3.5)).margin(space, space)
  rest = area.fill_with_left(square, hstep(5.0), vstep(5.0))
  [[2.0, 3.0], [1.0, 3.0], [1.0, 2.0]].each do |across, along|
    w, h = vertical ? [across, along] : [along, across]
    name = "#{tag}_FILL_#{(w * 10).round}x#{(h * 10).round}"
    bar = fill_pattern(name).shape(number, 22, box(0.0, 0.0, w, h))
    rest = rest.fill_with_left(bar, hstep(w + space), vstep(h + space), multi_origin)
  end
  dot = fill_pattern("#{tag}_FILL_S").shape(number, 22, box(0.0, 0.0, 1.0, 1.0))
  rest.fill(dot, hstep(1.0 + space), vstep(1.0 + space), multi_origin)
end
