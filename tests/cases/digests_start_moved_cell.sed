# expect: def
s/^\(    - spare_00_tie TIELOx1_ASAP7_75t_R + FIXED ( \)42768 2160 )/\142822 2160 )/
