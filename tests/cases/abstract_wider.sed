# the frozen slice's abstract with its obstructions reaching past the frozen ones at the top edge
s/^\(     RECT  [0-9.]* [0-9.]* [0-9.]*\) \([0-9.]*\) ;$/\1 85.300 ;/
