#include "dome/place.h"

#include <algorithm>
#include <cmath>
#include <iomanip>
#include <limits>
#include <map>
#include <queue>
#include <set>
#include <sstream>

#include "dome/build.h"
#include "dome/error.h"
#include "dome/graph.h"
#include "dome/solution.h"

namespace dome {

namespace {

const double kInfinity = std::numeric_limits<double>::infinity();
const double kViaLength = 0.5;  // um of track that one turn is worth, as in the builder
const size_t kSeeds = 60;        // channel drops around which mux sites are tried
const double kSeedReach = 3.0;   // mux pins within this distance of a seed (um)
const size_t kTrials = 8;        // sites built in full, cheapest first
const double kWireShare = 0.1;   // weight of plain wire beside the path that sets a target

// Track length from the nearest start to every graph node, weighted as the
// builder's routes are. Pins and sinks are ends, never passed through.
std::vector<double> trackDistances(const Graph& graph, const Builder& builder, const std::vector<int>& starts) {
    std::vector<double> distance(graph.nodes.size(), kInfinity);
    std::vector<char> start(graph.nodes.size(), 0);
    using Entry = std::pair<double, int>;
    std::priority_queue<Entry, std::vector<Entry>, std::greater<Entry>> heap;
    for (int s : starts) {
        distance[s] = 0;
        start[s] = 1;
        heap.push({0, s});
    }
    while (!heap.empty()) {
        auto [d, node] = heap.top();
        heap.pop();
        if (d > distance[node]) continue;
        const Node& n = graph.nodes[node];
        if (!start[node] && (n.sink >= 0 || n.pinTerminal >= 0 || n.closed)) continue;
        for (const Edge& edge : graph.adjacency[node]) {
            double weight = builder.inChannel(node) && builder.inChannel(edge.to) ? 1.0 : kOverMacroWeight;
            double next = d + edge.length * weight + (edge.via ? kViaLength : 0);
            if (next < distance[edge.to]) {
                distance[edge.to] = next;
                heap.push({next, edge.to});
            }
        }
    }
    return distance;
}

// Distance to a pin reached from the vertical track nearest to it
double pinDistance(const Graph& graph, const std::vector<double>& field, double x, double y) {
    int track = attachTrack(graph, x, y, 2.0);
    if (track < 0) return kInfinity;
    double best = kInfinity, below = -kInfinity, above = kInfinity;
    int low = -1, high = -1;
    for (int n : graph.tracks[track].nodes) {
        double at = graph.nodes[n].y;
        if (at <= y && at > below) {
            below = at;
            low = n;
        }
        if (at > y && at < above) {
            above = at;
            high = n;
        }
    }
    if (low >= 0) best = std::min(best, field[low] + y - below);
    if (high >= 0) best = std::min(best, field[high] + above - y);
    return best + std::fabs(graph.tracks[track].coordinate - x);
}

struct Spot {
    double x = 0, y = 0;
    std::string orientation;
    double cost = kInfinity, wire = kInfinity;
};

void carve(std::vector<FreeRun>& runs, double x0, double x1, double y) {
    std::vector<FreeRun> kept;
    for (auto& run : runs) {
        if (nanometres(run.y) != nanometres(y) || run.x1 <= x0 + 1e-6 || run.x0 >= x1 - 1e-6) {
            kept.push_back(run);
            continue;
        }
        if (run.x0 < x0 - 1e-6) kept.push_back({run.x0, run.y, x0, run.orientation});
        if (run.x1 > x1 + 1e-6) kept.push_back({x1, run.y, run.x1, run.orientation});
    }
    runs.swap(kept);
}

// The mux's pins, its output repeater, its own tree and the trees of the
// nets that feed it fit with the mux at its present place, as the builder
// will draw them
bool fits(const Problem& problem, const Models& models, int m, std::string& reason) {
    Graph graph = buildGraph(problem);
    Engine engine(problem, models, graph);
    Builder builder(engine);
    std::ostringstream quiet;
    const Mux& mux = problem.muxes[m];
    try {
        Trunk trunk = builder.start();
        for (int net : builder.order()) {
            const ClockNet& clockNet = problem.nets[net];
            bool feeds = false;
            for (auto& input : mux.inputByClock)
                feeds = feeds || std::find(clockNet.loads.begin(), clockNet.loads.end(),
                                           mux.instance + "/" + input.second) != clockNet.loads.end();
            if (feeds || clockNet.driver == mux.instance + "/" + mux.output) builder.addTree(trunk, net, quiet);
        }
    } catch (const NoSolution& error) {
        reason = error.what();
        return false;
    } catch (const InputError& error) {
        reason = error.what();
        return false;
    }
    return true;
}

}  // namespace

std::vector<std::string> placeMuxes(Problem& problem, const Models& models, std::ostream& log) {
    std::vector<std::string> records;
    for (int m = 0; m < static_cast<int>(problem.muxes.size()); ++m) {
        if (!problem.muxes[m].movable) continue;
        const Mux mux = problem.muxes[m];

        // Track graph with the ports but without any mux
        Problem bare = problem;
        bare.muxes.clear();
        Graph graph = buildGraph(bare);
        Engine engine(bare, models, graph);
        Builder builder(engine);
        Trunk ports = builder.start();

        // Distances from each clock port to the input it feeds, and from
        // each sink of the mux's own tree
        struct Source {
            std::string pin;
            bool shared = false;  // the port's net has loads besides this input
            std::vector<double> distance;
        };
        std::vector<Source> sources;
        for (auto& input : mux.inputByClock) {
            std::string load = mux.instance + "/" + input.second;
            for (auto& net : problem.nets) {
                if (std::find(net.loads.begin(), net.loads.end(), load) == net.loads.end()) continue;
                auto port = ports.portNodes.find(net.driver);
                if (port != ports.portNodes.end())
                    sources.push_back({input.second, net.loads.size() > 1, trackDistances(graph, builder, {port->second})});
            }
        }
        std::vector<std::vector<double>> sinks;
        for (auto& net : problem.nets) {
            if (net.driver != mux.instance + "/" + mux.output) continue;
            for (auto& load : net.loads) {
                int sink = findLoadSink(problem, load);
                if (sink >= 0) sinks.push_back(trackDistances(graph, builder, graph.sinkNodes[sink]));
            }
        }

        // Cost of a spot: the longest port run that can set a target, plus
        // the farthest sink of the mux's own tree, which sets that tree's
        // latency. Every um of that path is paid again as padding on the
        // clock's other loads, so the plain wire of the spot (every port run
        // and every sink) only counts a tenth.
        const double width = mux.width;
        auto combine = [](Spot& spot, const std::vector<std::pair<bool, double>>& runs, const std::vector<double>& tree) {
            double longest = 0, farthest = 0;
            spot.wire = 0;
            for (auto& run : runs) {
                if (run.first) longest = std::max(longest, run.second);
                spot.wire += run.second;
            }
            for (double d : tree) {
                farthest = std::max(farthest, d);
                spot.wire += d;
            }
            spot.cost = longest + farthest + kWireShare * spot.wire;
        };
        auto evaluate = [&](Spot& spot) {
            std::vector<std::pair<bool, double>> runs;
            for (auto& source : sources) {
                PinAccess access = cellPinAccess(problem, mux.cell, source.pin, spot.x, spot.y, spot.orientation, width);
                runs.push_back({source.shared, pinDistance(graph, source.distance, access.x, snap(0.5 * (access.y0 + access.y1)))});
            }
            PinAccess output = cellPinAccess(problem, mux.cell, mux.output, spot.x, spot.y, spot.orientation, width);
            std::vector<double> tree;
            for (auto& field : sinks) tree.push_back(pinDistance(graph, field, output.x, snap(0.5 * (output.y0 + output.y1))));
            combine(spot, runs, tree);
        };

        // Seeds: channel drops, cheapest first by the same measure
        std::vector<std::pair<double, int>> seeds;
        for (size_t n = 0; n < graph.nodes.size(); ++n) {
            const Node& node = graph.nodes[n];
            if (!node.drop || !graph.tracks[node.track].vertical) continue;
            std::vector<std::pair<bool, double>> runs;
            for (auto& source : sources) runs.push_back({source.shared, source.distance[n]});
            std::vector<double> tree;
            for (auto& field : sinks) tree.push_back(field[n]);
            Spot spot;
            combine(spot, runs, tree);
            if (std::isfinite(spot.cost)) seeds.push_back({spot.cost, static_cast<int>(n)});
        }
        std::sort(seeds.begin(), seeds.end());
        if (seeds.size() > kSeeds) seeds.resize(kSeeds);

        // Whole sites in a free run, the row's orientation
        std::vector<Spot> spots;
        std::set<std::pair<long, long>> seen;
        for (auto& seed : seeds) {
            const Node& node = graph.nodes[seed.second];
            for (auto& run : problem.freeRuns) {
                if (std::fabs(run.y - node.y) > kSeedReach || run.x1 - run.x0 < width - 1e-6) continue;
                long first = std::lround(std::ceil((node.x - kSeedReach - width - run.x0) / problem.site.width - 1e-6));
                long last = std::lround(std::floor((node.x + kSeedReach - run.x0) / problem.site.width + 1e-6));
                long most = std::lround(std::floor((run.x1 - run.x0 - width) / problem.site.width + 1e-6));
                for (long k = std::max(first, 0L); k <= std::min(last, most); ++k) {
                    Spot spot;
                    spot.x = snap(run.x0 + k * problem.site.width);
                    spot.y = run.y;
                    spot.orientation = run.orientation;
                    if (!seen.insert({nanometres(spot.x), nanometres(spot.y)}).second) continue;
                    evaluate(spot);
                    if (std::isfinite(spot.cost)) spots.push_back(spot);
                }
            }
        }
        std::stable_sort(spots.begin(), spots.end(), [](const Spot& a, const Spot& b) {
            return a.cost != b.cost ? a.cost < b.cost : a.wire < b.wire;
        });

        Spot start;
        start.x = mux.x;
        start.y = mux.y;
        start.orientation = mux.orientation;
        evaluate(start);
        log << std::fixed << std::setprecision(2) << "mux " << mux.instance << " at " << mux.x << " " << mux.y
            << ": cost " << start.cost << " um, " << spots.size() << " free spots tried\n";

        // Trials, cheapest first; a mux that fits nowhere else stays put
        // A spot that does not fit rules out its row within kSeedReach, whose
        // spots would fail the same way.
        bool moved = false;
        size_t tried = 0;
        std::vector<Spot> failed;
        for (auto& spot : spots) {
            if (tried == kTrials || spot.cost >= start.cost - 1e-6) break;
            bool near = false;
            for (auto& other : failed)
                near = near || (std::fabs(other.y - spot.y) < 1e-6 && std::fabs(other.x - spot.x) < kSeedReach);
            if (near) continue;
            ++tried;
            Problem trial = problem;
            Mux& placed = trial.muxes[m];
            placed.x = spot.x;
            placed.y = spot.y;
            placed.orientation = spot.orientation;
            carve(trial.freeRuns, spot.x, spot.x + width, spot.y);
            std::string reason;
            if (!fits(trial, models, m, reason)) {
                log << "mux " << mux.instance << ": " << spot.x << " " << spot.y << " (" << spot.cost
                    << " um) left out, " << reason << "\n";
                failed.push_back(spot);
                continue;
            }
            problem = trial;
            moved = true;
            std::ostringstream record;
            record << std::fixed << std::setprecision(3) << "place " << mux.instance << " " << spot.x << " " << spot.y
                   << " " << spot.orientation;
            records.push_back(record.str());
            log << std::setprecision(2) << "mux " << mux.instance << " placed at " << spot.x << " " << spot.y << " "
                << spot.orientation << ": cost " << spot.cost << " um\n";
            break;
        }
        if (!moved) {
            carve(problem.freeRuns, mux.x, mux.x + width, mux.y);
            log << "mux " << mux.instance << " stays at " << mux.x << " " << mux.y << "\n";
        }
    }
    return records;
}

std::vector<std::string> placeMuxesAs(Problem& problem, const Problem& base, const Models& models, std::ostream& log) {
    std::vector<std::string> records;
    bool elsewhere = false;
    for (auto& mux : problem.muxes) {
        if (!mux.movable) continue;
        const Mux* there = base.mux(mux.instance);
        bool free = false;
        if (there)
            for (auto& run : problem.freeRuns)
                free = free || (nanometres(run.y) == nanometres(there->y) && run.orientation == there->orientation &&
                                run.x0 <= there->x + 1e-6 && there->x + mux.width <= run.x1 + 1e-6);
        if (!free) {
            log << "mux " << mux.instance << ": the base trunk's place is not free, placed anew\n";
            elsewhere = true;
            continue;
        }
        bool moved = nanometres(mux.x) != nanometres(there->x) || nanometres(mux.y) != nanometres(there->y) ||
                     mux.orientation != there->orientation;
        mux.x = there->x;
        mux.y = there->y;
        mux.orientation = there->orientation;
        carve(problem.freeRuns, mux.x, mux.x + mux.width, mux.y);
        mux.movable = false;
        log << std::fixed << std::setprecision(2) << "mux " << mux.instance << " at the base trunk's place " << mux.x
            << " " << mux.y << " " << mux.orientation << "\n" << std::defaultfloat;
        if (moved) {
            std::ostringstream record;
            record << std::fixed << std::setprecision(3) << "place " << mux.instance << " " << mux.x << " " << mux.y << " "
                   << mux.orientation;
            records.push_back(record.str());
        }
    }
    if (elsewhere) {
        std::vector<std::string> more = placeMuxes(problem, models, log);
        records.insert(records.end(), more.begin(), more.end());
    }
    // The trees are built as where the engine places the mux.
    for (auto& mux : problem.muxes)
        if (base.mux(mux.instance) && base.mux(mux.instance)->movable) mux.movable = true;
    return records;
}

std::vector<std::string> latestRecords(const Engine& engine, const Trunk& trunk) {
    const Problem& problem = engine.problem;
    const Models& models = engine.models;
    std::vector<std::string> records;

    // Latency behind a mux input: the mux and its tree to the slowest sink,
    // insertion included
    auto behindMux = [&](int mux, const std::string& pin, int corner, double riseSlew, double fallSlew) {
        double most = 0;
        for (auto& tree : trunk.trees) {
            if (tree.sourceMux != mux) continue;
            TreeTiming timing = engine.time(tree, corner, 0, 0, riseSlew, fallSlew, pin);
            for (size_t i = 0; i < tree.nodes.size(); ++i)
                if (tree.nodes[i].sink >= 0)
                    most = std::max(most, timing.rise[i] +
                                              models.insertion[corner][tree.nodes[i].sink].delay(timing.riseSlew[i], true));
        }
        return most;
    };

    for (auto& clock : problem.clocks)
        for (int k = 0; k < static_cast<int>(problem.corners.size()); ++k) {
            std::string latest;
            double most = -1;
            for (auto& tree : trunk.trees) {
                if (tree.sourceMux >= 0 || problem.nets[tree.net].driver != clock.source) continue;
                double slew = problem.inputSlew(clock.source);
                TreeTiming timing = engine.time(tree, k, 0, 0, slew, slew, "");
                for (size_t i = 0; i < tree.nodes.size(); ++i) {
                    const TreeNode& n = tree.nodes[i];
                    double behind;
                    std::string name;
                    if (n.sink >= 0) {
                        behind = models.insertion[k][n.sink].delay(timing.riseSlew[i], true);
                        name = problem.sinks[n.sink].name;
                    } else if (n.mux >= 0 && passedMuxInput(problem, n.mux, n.pin)) {
                        behind = behindMux(n.mux, n.pin, k, timing.riseSlew[i], timing.fallSlew[i]);
                        name = problem.muxes[n.mux].instance + "/" + n.pin;
                    } else {
                        continue;
                    }
                    if (behind > most) {
                        most = behind;
                        latest = name;
                    }
                }
            }
            if (latest.empty()) continue;
            std::ostringstream record;
            record << std::fixed << std::setprecision(2) << "latest " << clock.name << " " << latest << " "
                   << problem.corners[k] << " " << most;
            records.push_back(record.str());
        }
    return records;
}

}  // namespace dome
