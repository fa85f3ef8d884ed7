# Top abstract without its M7 obstruction, which lets the chip route over the block
/^  OBS/,/^  END/{
/LAYER M7 ;/{
N
d
}
}
