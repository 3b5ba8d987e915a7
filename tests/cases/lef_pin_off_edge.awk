# Abstract with a pin off its edge
# Move the shape of cancel_0 one micron west, away from the east edge.
$1 == "PIN" { pin = $2 }
pin == "cancel_0" && $1 == "RECT" { $2 -= 1; $4 -= 1 }
{ print }
