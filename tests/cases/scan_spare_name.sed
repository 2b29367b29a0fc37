# the first scan flop named as a spare, which the scan check must not drop from its count
0,/^\( *SDFH[^ ]* \)\\bist_start\$_SDFF_PP0_ /s//\1spare_bist_start /
