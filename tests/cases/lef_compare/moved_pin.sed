# Move the first shape of the first pin 10 um to the right
0,/^ *RECT /s/^\( *RECT *\)\([0-9]\)/\11\2/
