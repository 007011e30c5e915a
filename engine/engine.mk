# Engine build and developer tests
ENGINE_BUILD := build/engine

.PHONY: engine engine-unit

engine:
	cmake -S engine -B $(ENGINE_BUILD) -DCMAKE_BUILD_TYPE=Release
	cmake --build $(ENGINE_BUILD) -j 4

# Tests expected to fail, by name, as CI lists them
ENGINE_UNIT_MISSES ?=

engine-unit: engine
	bash tests/ctest_listed $(ENGINE_BUILD) $(ENGINE_UNIT_MISSES)
