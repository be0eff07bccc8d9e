# Each banned cell becomes the cells on its lines, of its own threshold. A pin is tied to a pin
# of the banned cell, or to a net inside the group (n1, n2).

# STRONGER DRIVE
AOI21xp33    AOI21xp5    A1=A1 A2=A2 B=B Y=Y
AOI22xp33    AOI22xp5    A1=A1 A2=A2 B1=B1 B2=B2 Y=Y
AOI31xp33    AOI31xp67   A1=A1 A2=A2 A3=A3 B=B Y=Y
INVxp33      INVxp67     A=A Y=Y
NAND2xp33    NAND2xp5    A=A B=B Y=Y
NAND3xp33    NAND3x1     A=A B=B C=C Y=Y
NOR2xp33     NOR2xp67    A=A B=B Y=Y
NOR3xp33     NOR3x1      A=A B=B C=C Y=Y
O2A1O1Ixp33  O2A1O1Ixp5  A1=A1 A2=A2 B=B C=C Y=Y
OAI21xp33    OAI21xp5    A1=A1 A2=A2 B=B Y=Y
OAI22xp33    OAI22xp5    A1=A1 A2=A2 B1=B1 B2=B2 Y=Y
OAI31xp33    OAI31xp67   A1=A1 A2=A2 A3=A3 B=B Y=Y

# AND-OR INVERTED
A2O1A1Ixp33  AO21x1      A1=A1 A2=A2 B=B Y=n1
A2O1A1Ixp33  NAND2xp5    A=n1 B=C Y=Y
AOI222xp33   AO222x2     A1=A1 A2=A2 B1=B1 B2=B2 C1=C1 C2=C2 Y=n1
AOI222xp33   INVx1       A=n1 Y=Y
AOI311xp33   AO31x2      A1=A1 A2=A2 A3=A3 B=B Y=n1
AOI311xp33   NOR2xp67    A=n1 B=C Y=Y
AOI321xp33   AO32x1      A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 Y=n1
AOI321xp33   NOR2xp67    A=n1 B=C Y=Y
AOI32xp33    AO32x1      A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 Y=n1
AOI32xp33    INVx1       A=n1 Y=Y
AOI33xp33    AO33x2      A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 Y=n1
AOI33xp33    INVx1       A=n1 Y=Y
AOI331xp33   AO331x1     A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 C=C1 Y=n1
AOI331xp33   INVx1       A=n1 Y=Y
AOI332xp33   AO332x1     A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 C1=C1 C2=C2 Y=n1
AOI332xp33   INVx1       A=n1 Y=Y
AOI333xp33   AO333x1     A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 C1=C1 C2=C2 C3=C3 Y=n1
AOI333xp33   INVx1       A=n1 Y=Y

# OR-AND INVERTED
OAI222xp33   OA222x2     A1=A1 A2=A2 B1=B1 B2=B2 C1=C1 C2=C2 Y=n1
OAI222xp33   INVx1       A=n1 Y=Y
OAI311xp33   OA31x2      A1=A1 A2=A2 A3=A3 B1=B1 Y=n1
OAI311xp33   NAND2xp5    A=n1 B=C1 Y=Y
OAI32xp33    OR3x1       A=A1 B=A2 C=A3 Y=n1
OAI32xp33    OAI21xp5    A1=B1 A2=B2 B=n1 Y=Y
OAI321xp33   OR3x1       A=A1 B=A2 C=A3 Y=n1
OAI321xp33   OAI211xp5   A1=B1 A2=B2 B=n1 C=C Y=Y
OAI322xp33   OR3x1       A=A1 B=A2 C=A3 Y=n1
OAI322xp33   OAI221xp5   A1=B1 A2=B2 B1=C1 B2=C2 C=n1 Y=Y
OAI33xp33    OA33x2      A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 Y=n1
OAI33xp33    INVx1       A=n1 Y=Y
OAI331xp33   OA331x1     A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 C1=C1 Y=n1
OAI331xp33   INVx1       A=n1 Y=Y
OAI332xp33   OA332x1     A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 C1=C1 C2=C2 Y=n1
OAI332xp33   INVx1       A=n1 Y=Y
OAI333xp33   OA333x1     A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 C1=C1 C2=C2 C3=C3 Y=n1
OAI333xp33   INVx1       A=n1 Y=Y

# MAJORITY AND ADDERS
MAJx2        AO222x2     A1=A A2=B B1=B B2=C C1=A C2=C Y=Y
MAJx3        AO222x2     A1=A A2=B B1=B B2=C C1=A C2=C Y=Y
MAJIxp5      AO222x2     A1=A A2=B B1=B B2=C C1=A C2=C Y=n1
MAJIxp5      INVx1       A=n1 Y=Y
HAxp5        NAND2xp5    A=A B=B Y=CON
HAxp5        XNOR2xp5    A=A B=B Y=SN
FAx1         XOR2xp5     A=A B=B Y=n1
FAx1         XNOR2xp5    A=n1 B=CI Y=SN
FAx1         AOI22xp5    A1=A A2=B B1=CI B2=n1 Y=CON
