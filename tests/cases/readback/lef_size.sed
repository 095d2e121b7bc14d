# Abstract with a wrong outline: the cluster's SIZE grows by one placement site in x
s/^\(  SIZE \)272\.484 BY/\1272.538 BY/
