# bnd_word[0] moved from the west edge to the south edge, layer unchanged
/^    - bnd_word\[0\] + NET /,/;$/ s/+ \(FIXED\|PLACED\) ( -*[0-9]* -*[0-9]* )/+ \1 ( 20000 42 )/
