# Floorplan check without placement

# Pack the netlist as place and route does, then assign the regions
ctx.pack()
exec(open("flow/floorplan.py").read())
