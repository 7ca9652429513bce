# expect: die/outline
s/^DIEAREA ( 0 0 ) ( 189594 152280 ) ;$/DIEAREA ( 0 0 ) ( 189594 153360 ) ;/
