# Floorplan picture for the README

FLOORPLAN_PICTURE := doc/ctu_floorplan.png

.PHONY: floorplan_picture

floorplan_picture: final
	@$(STAGE) $(FINAL)/floorplan_picture \
	    --inputs $(FINAL)/ctu.def flow/floorplan_picture.py \
	    --outputs $(FLOORPLAN_PICTURE) \
	    -- "python3 flow/floorplan_picture.py $(FINAL)/ctu.def --lef $(PLATFORM_LEFS) \
	        --out $(FLOORPLAN_PICTURE) > $(FINAL)/floorplan_picture.log 2>&1"
