$2 == "1" && $3 == "1" && !flipped {
  digit = index("0123456789abcdef", substr($5, 16, 1))
  $5 = substr($5, 1, 15) substr("1032547698badcfe", digit, 1)
  flipped = 1
}
{ print }
