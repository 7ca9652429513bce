# expect: lef/straps/VDD
/^  PIN VDD$/,/^  END VDD$/{/RECT  8.61 0 10.21 154.44 ;/d}
