cmake_minimum_required(VERSION 3.16)
project(dome_engine CXX)

set(CMAKE_CXX_STANDARD 17)
set(CMAKE_CXX_STANDARD_REQUIRED ON)
if(NOT CMAKE_BUILD_TYPE)
  set(CMAKE_BUILD_TYPE Release)
endif()
set(CMAKE_CXX_FLAGS_RELEASE "-O2")
add_compile_options(-Wall -Wextra)

find_package(ZLIB REQUIRED)
find_package(Threads REQUIRED)

add_library(dome
  src/liberty.cpp
  src/problem.cpp
  src/check.cpp
  src/graph.cpp
  src/timing.cpp
  src/build.cpp
  src/balance.cpp
  src/merge.cpp
  src/solution.cpp
  src/shapes.cpp
  src/correction.cpp
  src/place.cpp
  src/incremental.cpp
  src/latency.cpp
  src/run.cpp)
target_include_directories(dome PUBLIC include)
target_link_libraries(dome PUBLIC ZLIB::ZLIB Threads::Threads)

add_executable(dome-engine src/main.cpp)
target_link_libraries(dome-engine PRIVATE dome)

enable_testing()
add_subdirectory(tests)
