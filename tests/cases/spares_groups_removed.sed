# expect: reach
/^COMPONENTS/,/^END COMPONENTS/{
/^ *- spare_2[0-9]_/d
}
