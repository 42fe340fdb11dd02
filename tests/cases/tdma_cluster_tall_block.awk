# Stretch the die of a placed tdma_cluster DEF to 1.60 times its width:
# outside a block aspect of 1.4 within 3%, and not the figure that the
# pending list holds for outline A's block
$1 == "DIEAREA" { $8 = sprintf("%d", $7 * 1.60 + 0.5) }
{ print }
