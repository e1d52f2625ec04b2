# Empty floorplan for the path pair, which has no feature banks or lanes, so
# that flow/pnr.sh can route it in a test.
print("floorplan: nothing to place for the path pair")
