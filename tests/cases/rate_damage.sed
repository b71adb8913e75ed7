# Damage for rate-bad: the visibility filter requests a point only every 32
# cycles, through a five-bit spacing counter loaded with 31.
s/localparam logic \[[0-9]*:0\] REQUEST_SPACING = [0-9]*'d[0-9]*;/localparam logic [4:0] REQUEST_SPACING = 5'd31;/
s/logic \[[0-9]*:0\]\( *\)spacing_q;/logic [4:0]\1spacing_q;/
s/spacing_q - [0-9]*'d1;/spacing_q - 5'd1;/
