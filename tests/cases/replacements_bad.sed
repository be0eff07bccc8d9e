s/^\(FAx1 *AOI22xp5 *A1=A A2=B B1=CI\) B2=n1/\1 B2=A/
