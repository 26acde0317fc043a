# release 1.3 with the traceback's late register one site (0.48 um) to the east
s/^\(    - u_traceback\.late\$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( \)1665120 109620 \() FN ;\)$/\11665600 109620 \2/
