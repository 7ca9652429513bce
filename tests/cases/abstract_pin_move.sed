# expect: lef/pin_moves
/^  PIN desc_valid$/,/^  END desc_valid$/s/RECT  61.536 154.356 61.56 154.44 ;/RECT  61.632 154.356 61.656 154.44 ;/
