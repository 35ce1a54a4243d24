# Metal gaps under 18 nm on M1 to M3, at edges of every length
#
# The flow's deck drops each M1 to M3 spacing marker that touches an edge of
# 36 nm or less, and its rules for short edges drop markers too, so a line end
# closer than 18 nm to another shape goes unreported. Every spacing rule of
# these layers asks for at least 18 nm, so this deck flags any pair of edges
# closer than that, measured in all directions.

source($input, $top_cell)
report("Metal gaps under 18 nm", $report)
deep
threads(($threads || 4).to_i)

[[19, "M1"], [20, "M2"], [30, "M3"]].each do |number, name|
  input(number, 0).space(18.nm, euclidian).flatten.output("#{name}.S.1", "#{name} edges closer than 18 nm, short edges included")
end
