# EQUIVALENCE OF AN ECO WITH ITS RELEASE
# Kept out of tools.mk, which every layout stage reads as an input
EQ_ECO_RUN = tools/eqcheck_eco.sh
