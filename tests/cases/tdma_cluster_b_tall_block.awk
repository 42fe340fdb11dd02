# Stretch the die of a placed outline-B tdma_cluster DEF to 1.52 times its
# width, outside a block aspect of 1.4 within 3%
$1 == "DIEAREA" { $8 = sprintf("%d", $7 * 1.52 + 0.5) }
{ print }
