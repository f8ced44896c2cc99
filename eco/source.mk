# ROW-END ECO SOURCES
# The frozen sources stay untouched. The patch is applied to a copy, and the
# copy's cases are generated again from its patched model.
ECO_SOURCE = build/eco/src
ECO_PATCH = eco/row_last.patch
ECO_DESIGN = build/eco/design.json

# Sign-off runs from the repository root, so every path of the copy's
# design.json gains the copy's folder, and the bench reads the copy's cases.
ECO_PATHS = .files |= map("\($$source)/" + .) \
	| .bench.files |= map("\($$source)/" + .) \
	| .bench.data |= map("\($$source)/" + .) \
	| .bench.plusargs |= map(. + " +cases=\($$source)/tests/cases") \
	| .model = "\($$source)/" + .model \
	| .flow.config = "\($$source)/" + .flow.config \
	| .flow.sdc |= map("\($$source)/" + .)

eco-source:
	rm -rf $(ECO_SOURCE) $(ECO_DESIGN)
	mkdir -p $(ECO_SOURCE)/tests
	cp -R rtl tb model constraints flow design.json $(ECO_SOURCE)/
	cp -R tests/cases $(ECO_SOURCE)/tests/cases
# a hunk that does not apply exactly stops the target
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_SOURCE) < $(ECO_PATCH)
	python3 $(ECO_SOURCE)/model/gen_cases.py
	jq --arg source $(ECO_SOURCE) '$(ECO_PATHS)' $(ECO_SOURCE)/design.json > $(ECO_DESIGN).partial
	mv $(ECO_DESIGN).partial $(ECO_DESIGN)

.PHONY: eco-source
