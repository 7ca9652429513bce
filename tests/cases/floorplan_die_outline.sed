# expect: die/outline
s/^DIEAREA ( 0 0 ) ( 192132 154440 ) ;$/DIEAREA ( 0 0 ) ( 192132 155520 ) ;/
