# expect: pins/offset
/^    - desc_valid + NET /,/;/s/+ FIXED ( 61548 154398 ) N ;/+ FIXED ( 61644 154398 ) N ;/
