# Raise u_part2 by 4 um in a placed tdma_cluster DEF, which opens the pair
# channel above u_part0 to 15.88 um, past its 12 um limit
$1 == "-" && $2 == "u_part2" && $3 == "tdma_copy" { $8 = $8 + 4000 }
{ print }
