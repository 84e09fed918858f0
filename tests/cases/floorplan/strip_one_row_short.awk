# A placed bank whose north strip is one row shallower: the die and the core
# reach one row higher, the north pins move up with the edge, and every cell
# stays where it is. Run on the same file twice (awk -f THIS DEF DEF).

FNR == NR {
  if ($1 == "DIEAREA") top = $8
  if ($1 == "ROW" && ($5 > row_y || row_name == "")) { row_name = $2; row_y = $5 }
  next
}

$1 == "DIEAREA" { $8 += 270 }

$1 == "PINS" { in_pins = 1 }
$1 == "END" && $2 == "PINS" { in_pins = 0 }
in_pins && $1 == "+" && $2 == "LAYER" { shape_top = $10 }
in_pins && $1 == "+" && ($2 == "FIXED" || $2 == "PLACED") && $5 + shape_top == top { $5 += 270 }

{ print }

$1 == "ROW" && $2 == row_name {
  $2 = $2 "_above"
  $5 += 270
  $6 = ($6 == "N") ? "FS" : "N"
  print
}
