# expect: pins/west
/^    - rec_valid + NET /,/;/s/+ \(PLACED\|FIXED\) ( [0-9]* [0-9]* ) N ;/+ \1 ( 60012 42 ) N ;/
