# Stretch the die of a placed tdma_copy DEF to 1.60 times its width: outside
# a partition aspect of 1.5 within 3%, and not the figure that the pending
# list holds for outline A's partition
$1 == "DIEAREA" { $8 = sprintf("%d", $7 * 1.60 + 0.5) }
{ print }
