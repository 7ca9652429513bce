# expect: outputs
/^NETS/,/^END NETS/s/^\( *- spare_05_low\) /\1 ( spare_05_inv_0 Y ) /
