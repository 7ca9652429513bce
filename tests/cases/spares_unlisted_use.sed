# expect: ties
/^NETS/,/^END NETS/{
/^ *- desc_ready /!s/ ( spare_30_nand2_0 [AB] )//g
s/^\( *- desc_ready\) /\1 ( spare_30_nand2_0 A ) ( spare_30_nand2_0 B ) /
}
