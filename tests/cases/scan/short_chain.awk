# Chain 0 of a chains report loses its last flop, and its length drops by one.
BEGIN {
  chain = -1
}

$1 == "chain" {
  held = ""
  chain = $2
  if (chain == 0) {
    $6 = $6 - 1
  }
  print
  next
}

chain == 0 {
  if (held != "") {
    print held
  }
  held = $0
  next
}

{
  print
}
