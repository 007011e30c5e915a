add_executable(engine-tests unit_tests.cpp)
target_link_libraries(engine-tests PRIVATE dome)
target_compile_definitions(engine-tests PRIVATE DOME_TEST_DATA="${CMAKE_CURRENT_SOURCE_DIR}/data")

foreach(name liberty problem graph delay merge shapes released delta)
  add_test(NAME unit_${name} COMMAND engine-tests ${name})
endforeach()

find_program(TCLSH tclsh REQUIRED)
foreach(name small grid12 closed_loop sibling mux_modes bad_input unequal_arcs incremental_same)
  add_test(NAME end_to_end_${name}
           COMMAND ${CMAKE_COMMAND} -E env DOME_ENGINE=$<TARGET_FILE:dome-engine> TCLSH=${TCLSH}
                   DATA=${CMAKE_CURRENT_SOURCE_DIR}/data WORK=${CMAKE_CURRENT_BINARY_DIR}/${name}
                   bash ${CMAKE_CURRENT_SOURCE_DIR}/end_to_end.sh ${name})
endforeach()

# Merge balancing against the specification. Without the merge interface the
# tests cannot build, and that is reported as a failure.
if(EXISTS ${PROJECT_SOURCE_DIR}/include/dome/merge.h)
  add_executable(spec-tests spec_tests.cpp)
  target_link_libraries(spec-tests PRIVATE dome)
  foreach(name review_case one_side_alone unmeetable symmetry least_cap balanced)
    add_test(NAME spec_${name} COMMAND spec-tests ${name})
  endforeach()
else()
  add_test(NAME spec_merge_interface
           COMMAND sh -c "echo 'engine/include/dome/merge.h is missing, so the merge tests cannot build'; exit 1")
endif()
