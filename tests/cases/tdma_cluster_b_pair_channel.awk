# Raise the upper partitions u_part2 and u_part3 by 11.746 um in a placed
# outline-B tdma_cluster DEF, which opens both pair channels from 1.254 um to
# 13 um, past their 12 um limit
$1 == "-" && ($2 == "u_part2" || $2 == "u_part3") && $3 == "tdma_copy" { $8 = $8 + 11746 }
{ print }
